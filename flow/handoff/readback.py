"""What the read-back of the hand-off does not compare, shared by its verdict (judge.py) and the
probe (probe.py)."""

# A Liberty setup arc holds the clock's insertion delay, so a bound that ignores clock latency
# (set_max_delay -ignore_clock_latency from rst_n) cannot be carried by the model.
WAIVED_PORTS = {("rst_n", "max"): "bounded by set_max_delay -ignore_clock_latency, which a Liberty arc cannot carry"}
