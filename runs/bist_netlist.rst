March BIST on the routed netlists
=================================

The top's March C- BIST tests all 13 SRAMs at once and reports one fail bit per SRAM in
``BIST_STATUS`` bits 16:4. Until now it had only run on the RTL. Here we ran the testbench's BIST
tests on the routed design: the top's routed netlist with four copies of the routed partition
netlist, the kit's cell models and the SRAM simulation models. The netlists are those of the
layouts of commit c463430, rebuilt byte for byte the same at a6bba06:

=============================== ===================== ======================================
File                            Level                 MD5
=============================== ===================== ======================================
``build/toppnr/5_2_route.v``    top, routed           ``ff101a070a791371940a19e4e039dc3f``
``build/part/5_route.v``        partition, routed     ``5facd18c5258f49c796c0bf86af9f202``
=============================== ===================== ======================================

.. code-block:: sh

   make checks-bist CHECKS=build/bist_dev PART_FINAL_V=<routed partition netlist> \
       TOP_FINAL_V=<routed top netlist>

The target runs the ``bist`` test once clean and then six ``bist_fault`` runs, and prints one PASS or
FAIL line a run. A run passes when the testbench ends with ``BENCH PASS`` and the ``BIST_STATUS`` word
it printed is exactly the expected one, so a fault reported on a second bit, or not at all, fails.
The testbench now prints that word (commit 3ce136d), so each log shows which bits were seen.

Planting faults in the netlist
------------------------------

The SRAM model plants a fault in every instance whose hierarchical path contains the text of
``+sram_fault``. In the netlists the SRAMs are escaped names that stand for the RTL's wrapper
hierarchy, for example ``\u_hmem.u_ram`` in the partition and ``\u_est_mem.g_sram[2].u_sram.u_ram``
in the top. The simulator prints such a path exactly as it prints the RTL's, for example
``meq_tb.dut.u_part1.u_hmem.u_ram.u_model`` in both, which we saw with a probe that printed the path
of all 13 model instances in an RTL run and in a netlist run. So the texts of the RTL runs select the
same SRAMs in the netlist, and neither the bench nor the model needed a change. The fail bits confirm
it, since a text that matched no SRAM or two of them would have raised no bit or two.

Results
-------

Every SRAM passed the clean run, and each fault was reported on its own bit and on no other. The
fault is the model's default one: bit 0 of word 5 reads as one.

================================= ================== ===== ========== ================================
SRAM                              Kind               Bit   Clean run  Fault runs that raised its bit
================================= ================== ===== ========== ================================
``u_est_mem.g_sram[0]``           fakeram7_256x256   4     pass       ``u_s``
``u_est_mem.g_sram[1]``           fakeram7_256x256   5     pass       ``u_s``
``u_est_mem.g_sram[2]``           fakeram7_256x256   6     pass       ``u_est_mem.g_sram[2]``, ``u_s``
``u_est_mem.g_sram[3]``           fakeram7_256x256   7     pass       ``u_s``
``u_noise_mem``                   fakeram_256x64     8     pass       ``u_noise_mem``, ``u_s``
``u_part0`` H memory              fakeram7_64x256    9     pass       ``u_hmem``
``u_part0`` sample memory         fakeram7_128x64    10    pass       ``u_s``
``u_part1`` H memory              fakeram7_64x256    11    pass       ``u_part1.u_hmem``, ``u_hmem``
``u_part1`` sample memory         fakeram7_128x64    12    pass       ``u_s``
``u_part2`` H memory              fakeram7_64x256    13    pass       ``u_hmem``
``u_part2`` sample memory         fakeram7_128x64    14    pass       ``u_s``
``u_part3`` H memory              fakeram7_64x256    15    pass       ``u_hmem``
``u_part3`` sample memory         fakeram7_128x64    16    pass       ``u_part3.u_smem``, ``u_s``
================================= ================== ===== ========== ================================

========================== ============= =============== =============== ======== =========
Fault text                 Fail bits     Expected        Seen            Result   Wall time
========================== ============= =============== =============== ======== =========
none (``+test=bist``)      none          ``0x00000001``  ``0x00000001``  pass     43 s
``u_est_mem.g_sram[2]``    ``004``       ``0x00000043``  ``0x00000043``  pass     10 s
``u_noise_mem``            ``010``       ``0x00000103``  ``0x00000103``  pass     7 s
``u_part1.u_hmem``         ``080``       ``0x00000803``  ``0x00000803``  pass     8 s
``u_part3.u_smem``         ``1000``      ``0x00010003``  ``0x00010003``  pass     8 s
``u_hmem``                 ``aa0``       ``0x0000aa03``  ``0x0000aa03``  pass     8 s
``u_s``                    ``155f``      ``0x000155f3``  ``0x000155f3``  pass     8 s
========================== ============= =============== =============== ======== =========

The fail bits column gives ``+fail_bits`` (bits 16:4, hex). The last two runs are the bench's own
fault runs and raise every fail bit, the H memories in one and the other nine SRAMs in the other.
Each fault run also repeats the test and must see the same word again. The clean run goes on to run
a job and a second BIST after it. The whole target took 1 min 32 s with two simulator threads, and
each run compiles the netlists anew in about 3 s.

The check fails on a bad input
------------------------------

We gave the target a wrong expected bit and a text that names no SRAM, and then no top netlist:

.. code-block:: sh

   make checks-bist CHECKS=build/bist_dev/bad ... \
       "BIST_FAULTS=u_part1.u_hmem:100 u_part2.u_nomem:040"
   make checks-bist CHECKS=build/bist_dev/bad ... TOP_FINAL_V=build/bist_dev/bad/none.v

::

   PASS  bist clean: BIST_STATUS 0x00000001 as expected (+test=bist, 38 s)
   FAIL  bist u_part1.u_hmem: BIST_STATUS 0x00000803, expected 0x00001003 (+test=bist_fault
         +sram_fault=u_part1.u_hmem +fail_bits=100): BENCH FAIL, see build/bist_dev/bad/bist_u_part1_u_hmem.log
   FAIL  bist u_part2.u_nomem: BIST_STATUS 0x00000001, expected 0x00000403 (+test=bist_fault
         +sram_fault=u_part2.u_nomem +fail_bits=040): BENCH FAIL, see build/bist_dev/bad/bist_u_part2_u_nomem.log
   FAIL  bist: no build/bist_dev/bad/none.v

Both make calls ended with exit status 2.

Final layouts
-------------

``make signoff`` in a clean clone of f56963c ran ``make checks-bist`` on the routed netlists of the
layouts built from the files of bfca93f, with the same seven runs::

   PASS  bist clean: BIST_STATUS 0x00000001 as expected (+test=bist, 50 s)
   PASS  bist u_est_mem.g_sram[2]: BIST_STATUS 0x00000043 as expected (... +fail_bits=004, 15 s)
   PASS  bist u_noise_mem: BIST_STATUS 0x00000103 as expected (... +fail_bits=010, 14 s)
   PASS  bist u_part1.u_hmem: BIST_STATUS 0x00000803 as expected (... +fail_bits=080, 12 s)
   PASS  bist u_part3.u_smem: BIST_STATUS 0x00010003 as expected (... +fail_bits=1000, 13 s)
   PASS  bist u_hmem: BIST_STATUS 0x0000aa03 as expected (... +fail_bits=aa0, 20 s)
   PASS  bist u_s: BIST_STATUS 0x000155f3 as expected (... +fail_bits=155f, 11 s)

Not run
-------

The netlists ran without delays (no SDF), so these runs show the BIST's logic and its wiring to
every SRAM on the routed design, not its timing, which sign-off covers. Only the model's default
stuck-at-one fault was planted. The coupling, stuck-at-zero and ending faults of the partition's
unit bench were not run on the netlist, nor were the BIST's March elements checked one by one. The
runs used the four-state simulator of the testbench alone, not the two-state one that sign-off uses.
