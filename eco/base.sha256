# Release 1.2's routed top as signed off at 55fc401 (tag v1.2): the digest of the routed DEF that the
# release run built from a fresh clone. The GDS is left out, because its stream holds the time at
# which it was written.
3710fba013e0e4d3adb9244363f4d3fe9c4c7b4dd18fc79afe59f265d890e94e build/toppnr/5_2_route.def
