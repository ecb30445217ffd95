"""Reader of the list of spare cells that a metal-only change has taken (build/ecopnr/used_spares.txt)."""

import re
from pathlib import Path


class UsedSparesError(ValueError):
    pass


def read_used_spares(path):
    """Instance to (master, cluster, role) for each line `instance master cluster role`; # starts a comment."""
    path = Path(path)
    if not path.is_file():
        raise UsedSparesError(f"no used-spare list {path}")
    used = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        where = f"{path} line {number}"
        if len(fields) != 4:
            raise UsedSparesError(f"{where}: {len(fields)} fields, not instance, master, cluster and role")
        instance, master, cluster, role = fields
        name = re.fullmatch(r"spare_(\d+)_\w+", instance)
        if not name:
            raise UsedSparesError(f"{where}: {instance} is not a spare cell's name")
        if not cluster.isdigit() or int(cluster) != int(name.group(1)):
            raise UsedSparesError(f"{where}: cluster {cluster} does not match {instance}")
        if instance in used:
            raise UsedSparesError(f"{where}: {instance} is listed twice")
        used[instance] = (master, int(cluster), role)
    if not used:
        raise UsedSparesError(f"{path} names no spare cell")
    return used


def check_against(used, masters, path):
    """Fail unless every listed spare is one of the design's components with the listed master."""
    for instance, (master, _, _) in sorted(used.items()):
        if instance not in masters:
            raise UsedSparesError(f"{path} names {instance}, which is not in the design")
        if masters[instance] != master:
            raise UsedSparesError(f"{path} gives {instance} as {master}, the design has {masters[instance]}")
