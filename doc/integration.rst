Integration notes
=================

The engine is handed over as one hard block, ``meq_top``, with the four partitions already placed
inside it. The SoC carries two engines. This chapter is for whoever places them.

Views
-----

``make handoff`` builds the views that the SoC takes into one folder, ``build/handoff``, from the
routed layouts of both levels, and then reads each of them back (``make handoff-check``). Its
``MANIFEST`` lists every file with its view, the stage that made it, the commit of the repository
when it was made and its sha256. The layout stages record no commit of their own, so for the files
copied from them the sha256 is what ties them to a layout. The hand-off rules start no layout
stage. They need the routed layouts, the top GDS and the partition's views in place, and they
rebuild a hand-off file when one of those changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is built
   * - Top GDS, with the kit's cells and the partition's GDS merged in
     - ``meq_top.gds``
     - ``make top-gds``, copied
   * - Top LEF abstract
     - ``meq_top.lef``
     - ``write_abstract_lef`` on the routed top (``flow/handoff/layout.tcl``)
   * - Partition LEF abstract
     - ``meq_part.lef``
     - ``make part-place``, copied
   * - Top Liberty, functional mode
     - ``meq_top_ss.lib``, ``meq_top_tt.lib``, ``meq_top_ff.lib``
     - ``write_timing_model`` on the routed top, with the partition's Liberty of the same corner, one
       corner a session (``flow/handoff/model.tcl``)
   * - Partition Liberty, functional mode
     - ``meq_part_ss.lib``, ``meq_part_tt.lib``, ``meq_part_ff.lib``
     - ``make part-views``, copied
   * - Routed netlists for timing, without fill, decap and tap cells
     - ``meq_top.v``, ``meq_part.v``
     - ``write_verilog`` on the routed layouts (``flow/handoff/layout.tcl``)
   * - Routed netlists with fill, decap and tap cells
     - ``meq_top_physical.v``, ``meq_part_physical.v``
     - as above
   * - Parasitics, slow and fast extraction alike
     - ``meq_top.spef``, ``meq_part.spef``
     - the platform's extraction rules on the routed DEF (``flow/handoff/spef.tcl``)
   * - Constraints by level, mode (``func``, ``shift``) and corner (``ss``, ``tt``, ``ff``)
     - ``meq_top_func_ss.sdc`` and so on, twelve files
     - ``write_sdc`` after the committed SDC on the routed netlist and parasitics
       (``flow/handoff/sdc.tcl``)

The fakeram macros have no layout in the kit. In the GDS they are empty cells, placed by name with
no shapes and not even an outline, so the SoC must put in their layouts. Every figure that rests on
their typical-only views is an estimate.

The top's abstract blocks M1 to M7 over the whole die. VDD and VSS are pins on the M8 and M9 mesh
straps and on 45 bump pads of 16 um on the Pad layer, at a 50 um pitch centred on the die, VDD where
column plus row is even. The pads mark where the package's bumps land. They are not drawn in the
GDS, whose layout ends at M9.

The platform's extraction rules have one corner, so each level has one SPEF, which stands for both
the slow and the fast extraction. It is extracted as sign-off extracts, by the open extractor from
the routed DEF. The layout tool's own extractor, which the flat timing check uses, gave the top
11 ps less setup slack at SS.

Each SDC reads alone. Port budgets count from the mean clock arrival at the registers, which the
committed constraints find as a reference register. In the hand-off SDC that reference is a number,
the register's clock arrival at the file's corner, so there is one file a corner. Against a
reference pin the timer also credits an output path with the clock path that its launching register
shares with the reference register. That credit differs by port, so each output delay carries its
own. As it is written, every file is timed once more and each port's worst slack is compared with
that under the committed SDC. They agree within 0.001 ps.

The top's Liberty is written from its functional SDC without the input drivers, which the SoC gives
instead. Its delays are not derated, so the SoC applies its own on-chip variation, as the hand-off
SDC does with 5%. It leaves out the exceptions that name ports or clocks with ``-to`` (the false path
to the scan outputs and the bounds between ``clk`` and ``hclk``). Its arc from ``rst_n`` is no
bound. The SDC bounds ``rst_n`` to 1,000 ps from the pin whatever the clock's insertion delay, and a
Liberty arc to ``clk`` holds that delay, so the SoC must bound ``rst_n`` itself.

The read-back times each level's hand-off netlist with its SPEF and SDC in a session of its own for
every mode and corner, the top with the partition's Liberty. ``make handoff`` on the signed-off
layouts of c463430 gave these worst slacks (ps), against the sign-off reports of both levels:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - Top, functional
     - 64.30 (sign-off 64.61)
     - 297.25 (299.05)
     - 19.54 (19.56)
     - 8.27 (8.27)
   * - Top, shift
     - 162.24 (162.17)
     - 306.43 (306.49)
     - 19.54 (19.56)
     - 8.27 (8.27)
   * - Partition, functional
     - 34.85 (35.44)
     - 446.84 (447.29)
     - 17.32 (17.28)
     - 6.28 (6.28)

The TT figures agree as closely, within 1.4 ps. The top's Liberty is then timed alone in a context
with the same SDC, and each port's worst setup and hold slack is compared with the session on the
netlist. Every port but ``rst_n`` agrees within 5.05 ps. ``ahb_hwdata[27]`` is 5.04 ps (SS) and
5.05 ps (TT) apart on hold, over the check's limit of 5 ps, so ``make handoff-check`` fails on it.
The model loads the pin's driver with the pin's whole capacitance, 13.2 fF, lumped, while on the
netlist the route to the first buffer shields part of it. The driver is then 6.8 ps slower with the
model. The top LEF and GDS agree on the size, 462.564 x 240.030 um, and the netlists with physical
cells hold as many cells as the GDS places.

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
