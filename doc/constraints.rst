Constraints
===========

The constraints live in ``constraints/``, one file for each level and mode, in ps and fF as the
ASAP7 libraries count. Sign-off reads ``meq_top_func.sdc`` and ``meq_top_shift.sdc`` for the top and
``meq_part_func.sdc`` and ``meq_part_shift.sdc`` for the partition. The layout flow times with the
functional file and reads it again once the clock tree is built, because the port delays then count
from the mean clock arrival at the registers.

Clocks and modes
----------------

========= ============ ============ ============== ===================================================
Clock     ``func``     ``shift``    Uncertainty    Source
========= ============ ============ ============== ===================================================
``clk``   1017.25 ps   10 ns        30 ps setup,   ``clk`` port; the partitions get it through their
                                    8 ps hold      root gates in the top
``hclk``  2000 ps      10 ns        60 ps setup,   ``hclk`` port (top only)
                                    8 ps hold
========= ============ ============ ============== ===================================================

Both modes hold the test pins by case analysis: ``scan_en`` and ``test_mode`` are 0 in ``func`` and 1
in ``shift``. The partition has no ``test_mode`` pin. Every cell and net delay is derated by 5% each
way for on-chip variation. The fakeram views have a typical corner only, so their delays take 10%
each way.

Top ports
---------

The budgets are the specification's. A budget is the time that the outside world takes, counted from
the mean clock arrival at our registers.

======================================== ======== ============== ====== =====================
Ports                                    Clock    Budget (ps)    Load   Note
======================================== ======== ============== ====== =====================
``west_*`` inputs                        ``clk``  400
``west_est_ready``, ``west_smp_ready``   ``clk``  400            4 fF
``east_*``                               ``clk``  460            10 fF
``ahb_*`` inputs, ``hresetn``            ``hclk`` 1000
``ahb_*`` outputs, ``irq``               ``hclk`` 1000           10 fF
``scan_in``, ``scan_out`` (shift)        both     4000           10 fF  chain 19 on ``hclk``
``scan_in``, ``scan_out`` (func)         both     400, 460       10 fF  chain 19 on ``hclk``
``rst_n``                                ``clk``  bounded, 1 ns         asynchronous
======================================== ======== ============== ====== =====================

Every input is driven by ``BUFx2_ASAP7_75t_R``, the clocks included, and every output not named above
sees 10 fF. The specification gives the scan pins a budget in shift mode only and the other ports in
functional mode only. Each mode keeps every port timed, so the shift file keeps the functional
budgets (with 10 fF on every output), and the functional file gives the scan pins the budgets of the
west and east streams. Both choices stand in ``signoff/meq_top.toml``.

Partition ports
---------------

The partition's budgets are ours to choose, because the top times the partition by its timing view.
We take them from the spine pipeline. A spine register in the top launches each beat and control
into a channel at most 12 um wide, and the partition's input pin lies on its edge, so the top's share
of the path is one register, one buffer and a short wire. At the slow corner (SS, 0.63 V, 100 C) that
comes to:

============================================ ===========
Outside the partition, on an input           Delay (ps)
============================================ ===========
``DFFHQNx2`` clock to output                 80
``BUFx4`` into 12 um of wire (4.5 fF)        55
wire, 12 um                                  5
clock mismatch between the levels' trees     30
total, rounded up                            200
============================================ ===========

The outputs are the mirror image: a buffer and the same wire to a merge register's setup of 11 ps,
which is less than the 200 ps we give. That leaves the partition 1017 - 200 - 30 = 787 ps from its
clock to a result pin and from an input pin to its first register, which is more than the port
buffer, the wire across the partition and a setup need, so every port of the partition is registered
at the pin side.

The load of 4 fF on each output is the 12 um wire at 0.19 fF/um and one flop or buffer input, and the
driver is the ``BUFx2_ASAP7_75t_R`` of the top's budgets, which is weaker than the buffer we counted
on. In shift mode the chain ends go straight to the top's scan pins, so they get the top's 4000 ps
and up to 1000 ps of the top's own wiring, 5000 ps in all. Every other port keeps its 200 ps in shift
mode as well, against the 10 ns shift clock. The same figures stand in ``signoff/meq_part.toml``.

Exceptions
----------

=================================== ========== =========================================================
Exception                           Where      Reason
=================================== ========== =========================================================
Bound of 1 ns, no hold check, from  top, both  ``rst_n`` asserts asynchronously and releases through the
``rst_n``                                      reset synchronizer.
Bound of 1 ns, no hold check,       top, both  Every signal between the clocks passes a two-flop
between ``clk`` and ``hclk``, both             synchronizer or is held behind a synchronized handshake,
ways                                           so only its delay is bounded.
False path to ``scan_out``          top, func  The chain outputs carry no function while ``scan_en`` is
                                               low, and a path from a partition's last chain flop to
                                               a south pin is longer than the budget allows.
=================================== ========== =========================================================

A bound is ``set_max_delay 1000 -ignore_clock_latency`` with ``set_false_path -hold`` on the same
paths. There is no multicycle path and no false path inside a clock, and the partition has no
exception.
