Partition sizing
================

The requirements estimate about 28,000 cells for a partition and let ``INV_MULTS`` (complex
multipliers of the inversion) range from one to three. We synthesized ``meq_part`` at each setting
from commit 709df21, with the flow's synthesis script at the SS corner and the 1017 ps clock,
changing only ``INV_MULTS`` in the package.

========= ======== ========= ========== =========== ==================================
INV_MULTS cells    registers area (um2) RE_INTERVAL engine rate
========= ======== ========= ========== =========== ==================================
1         34,466   6,611     6,673      64          61.44 M RE/s, 16 cycles per result
2         38,930   7,098     7,259      32          122.88 M RE/s, 8 cycles per result
3         43,737   7,616     7,873      32          122.88 M RE/s, 8 cycles per result
========= ======== ========= ========== =========== ==================================

Area includes the two SRAMs (1,861 um2). The registers count the flip-flops before scan.

One multiplier comes nearest the estimate, but its interval of 64 cycles gives 61.44 M RE/s against
the 115.2 M RE/s that eight carriers need, and 16 cycles per result against the specification's 8.
So we keep two. With two, the partition is 39% over the estimate. The count is the datapath's own:
three complex multiply-accumulates of about 3,900 cells each (Gram array and weight apply), the
inversion's two lanes and its register banks (12,700 cells), and the formatter. No function was
cut and nothing was added to reach a size. The partition outline follows from this count (Partition
layout, Outline).

Commands (from a checkout with ``INV_MULTS`` edited in ``rtl/common/meq_pkg.sv``)::

   make part-synth THREADS=2
   head -4 build/part/cells.txt
