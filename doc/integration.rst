Integration notes
=================

The engine is handed over as one hard block, ``meq_top``, with the four partitions already placed
inside it. The SoC carries two engines. This chapter is for whoever places them.

Views
-----

These views are built today from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - Top GDS, merged with the partition's and the SRAMs'
     - ``build/toppnr/6_final.gds``
     - ``make top-gds``
   * - Top routed netlist
     - ``build/toppnr/5_2_route.v``
     - ``make top-route``
   * - Partition GDS and LEF
     - ``build/part/6_final.gds``, ``build/part/meq_part.lef``
     - ``make part-gds``
   * - Partition timing views
     - ``build/part/meq_part_{ss,tt,ff}.lib``
     - ``make part-views``
   * - Partition routed netlist
     - ``build/part/5_route.v``
     - ``make part-route``
   * - Constraints by mode
     - ``constraints/meq_top_{func,shift}.sdc``
     - (committed)

Not built yet: the top's own LEF and timing views, and the parasitics of both levels as hand-off
files (the sign-off run extracts them for its own use, and ``make checks-flat-timing`` extracts them
with the flow's rules). The fakeram macros have no layout in the kit, so they stand in the GDS as
outlines only, and every figure that rests on their typical-only views is an estimate.

Placement in the SoC
--------------------

The block is long from west to east, the direction of its data flow. The west edge abuts the channel
estimator, whose streams reach the pins with 400 ps of the clock period used outside. The east pins
go to the demapper across a channel, with 460 ps outside. The north edge carries the AHB-Lite port,
``hclk``, ``hresetn`` and ``irq``, and the south edge the scan and test pins. The core clock enters
at the west edge at the height of the spine, between the two partition rows.

Signals use M1 to M7 inside the block. M8 and M9 carry the supply grid under bumps at a 50 um pitch,
VDD and VSS alternating. The block expects the package's bumps directly above its M9 grid and no
SoC routing on M8 or M9 over it.

Clocks and resets
-----------------

=========== =============================================================================
Signal      What the SoC must provide
=========== =============================================================================
``clk``     983.04 MHz, 32 times the sample rate. The tree inside the block is balanced to
            its own registers, so the block's timing views give the insertion delay.
``hclk``    500 MHz, any phase relation to ``clk``.
``rst_n``   Asynchronous assertion. The block synchronizes the release. Hold it low for at
            least two ``clk`` cycles.
``hresetn`` AHB-Lite reset, released on an ``hclk`` edge, timed like the bus inputs.
=========== =============================================================================

Each domain may be reset alone. The Interface chapter says what the other side then sees, and what
software must do after a fabric reset (restart the west sources at a job boundary, then write
``CTRL.RESTART``).

Latency
-------

Every RE leaves the east port exactly ``LATENCY`` = 137 core cycles after its sample word was taken
(Interface, East result stream). The demapper's fixed offset is this constant.

Test
----

``scan_en`` and ``test_mode`` are low in functional operation and high in shift. The block has 20
scan chains (``scan_in[19:0]``, ``scan_out[19:0]``), shifting at 100 MHz: chains 0 to 15 run through
the four partitions, 16 to 18 through the top's core-clock registers and 19 through its fabric-clock
registers. Eight flops are on no chain, because the kit's scan flops have no asynchronous reset: the
four of the core reset synchronizer and the four partition reset flops. The memory test is started
from the registers (``BIST_CTRL``) and covers all 13 SRAMs.
