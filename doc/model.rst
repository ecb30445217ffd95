Reference model
===============

The reference model is a Python 3 description of the engine as its ports show it. It implements
every operation of the Arithmetic chapter bit for bit and the stream rules of the Interface chapter,
and it works RE by RE in sample order, with no notion of cycles, stalls or partitions. Every expected
value in ``tests/cases/`` comes from it. It needs only Python 3.11, and numpy for the accuracy study.

=============================== ==========================================================================
File                            Contents
=============================== ==========================================================================
``model/meq_float.py``          The internal float, its operations and the input and output conversions
``model/meq_equalizer.py``      One RE through the partition: Gram matrix to output word, every step kept
``model/meq_engine.py``         Descriptors, west and east words, interpolation, jobs in stream order
``model/scenario.py``           Random multipath channels, noise and QAM samples, quantized to the ports
``model/gen_cases.py``          Writes the testbench cases and the partition trace
``model/check_cases.py``        Reads a testbench case back from its files and checks it against the model
``model/gen_float_vectors.py``  Writes the vectors of the float cross-check (``tests/unit/float``)
=============================== ==========================================================================

The float functions of ``rtl/common/meq_pkg.sv`` are checked against the model by
``tests/unit/float/run.sh``, so the RTL and the model share one definition of each operation.

Running it
----------

Every generator is deterministic, since each case has its own fixed seed and the channels are drawn
with Python's own random module. Running them again gives identical files::

   python3 model/gen_cases.py tests/cases             # every case, or name some after the folder
   python3 model/gen_float_vectors.py tests/unit/float
   tests/unit/float/run.sh                             # float functions against the model
   python3 model/check_cases.py tests/cases/smoke      # a case read back, as the testbench reads it

Vector files
------------

Every file is hex text for ``$readmemh``. The first line is a ``//`` comment that names the generator
and its command, and every further line holds one value, the most significant digit first. Packed
fields are listed from the most significant end. Complex floats are 38 bits, the real part in the
high half, exactly as ``cmf_t`` packs them, and a list of n of them puts value i in bits
38i+37:38i.

Testbench cases
~~~~~~~~~~~~~~~

A case is a sequence of jobs. The bench pushes the descriptors in file order and feeds each stream
in file order, the words of all jobs one after another. A job with R RBs and a mask of S symbols has
50R estimate words and 12RS sample words. The results do not depend on stalls, on the partition mask
or on the descriptor's carrier and first RB fields, so a bench may vary these freely.

================== ====== ===================================================================================
File               Bits   Contents per line
================== ====== ===================================================================================
``jobs.hex``       64     One descriptor, {``DESC_HI``, ``DESC_LO``} as written to the registers
``weights.hex``    32     ``WEIGHT0`` to ``WEIGHT13``, present only where the case needs other weights than
                          the reset values, and then written before the first push
``west_est.hex``   263    {``west_est_last``, ``west_est_exp``, ``west_est_data``}
``west_smp.hex``   134    {``west_smp_exp``, ``west_smp_data``}
``east.hex``       135    {``east_last``, ``east_exp``, ``east_data``}, the expected results in order
``counts.hex``     32     Four lines: jobs, estimate words, sample words and east words
================== ====== ===================================================================================

================== =========================================================================================
Case               Contents
================== =========================================================================================
``smoke``          One job of 2 RBs in symbols 0 and 1 (48 REs)
``workload``       Back-to-back jobs of 21, 16, 1 and 21 RBs with mask 0x3BF7, each with its own channel
                   gain, SNR, layer correlation and interferer (8496 REs)
``exponents``      Two jobs in which every RB has its own gain and headroom, so noise, pilot 0 and pilot 1
                   exponents differ from RB to RB and mostly within an RB, two RBs with pilots 16 apart
``weights``        A weight table with full-scale, zero and opposite weights over all 14 symbols, and
                   full-scale estimates that drive the interpolator's limit at both ends
``edges``          One symbol of one RB with the largest tag, carrier and first RB, the pilot symbols
                   alone, zero samples, an all-zero channel, a zero Gram matrix, nearly equal layers,
                   pilot exponent 61 with sample and noise exponent 63, a flushed Gram matrix, and a
                   21-RB job after the short ones
``ignored_fields`` Other values in fields that the engine ignores: noise word 1's exponent and its
                   elements 2 to 7, the imaginary parts of the noise diagonal, and the exponents of
                   subcarriers 1 to 11 of each RB
================== =========================================================================================

Note that ``ignored_fields`` breaks the rule that all subcarriers of an RB carry the same exponents.
It checks that the engine follows the Interface chapter by taking those of the first subcarrier.

Partition trace
~~~~~~~~~~~~~~~

``tests/cases/re_trace/`` holds 312 REs for the partition and its inversion pipeline. They come from
26 one-RB jobs of one symbol each, so every twelfth RE is the last of its job. The channels are drawn
at SNRs of 0 to 40 dB with uncorrelated and strongly correlated layers, and the special jobs have no
noise, zero samples, a strong interferer in N, pilot exponents up to 20 apart, exponents near both
ends of the float range, and two that go beyond it (the Gram matrix saturates in one and flushes
in the other). Line n of each file belongs to RE n, except in ``beats.hex``.

================== ====== ===================================================================================
File               Bits   Contents per RE
================== ====== ===================================================================================
``beats.hex``      265    Four lines, beat 0 first: {``in_last``, ``in_beat``, ``in_exp``, ``in_data``}
``h.hex``          608    H as floats, value 4k + i is H(k, i)
``noise.hex``      380    N as floats in the Gram order, diagonal imaginary parts cleared
``y.hex``          152    The samples as floats, antenna 0 first
``gram.hex``       380    The ten Gram entries in the Gram order, diagonal imaginary parts cleared
``shift.hex``      8      The normalization shift k, two's complement
``gram_norm.hex``  380    The Gram entries scaled by k (G')
``minors_a.hex``   228    A(0,1), A(0,2), A(0,3), A(1,2), A(1,3), A(2,3)
``minors_b.hex``   228    B in the same order
``det.hex``        19     Real part of det
``adj.hex``        380    The ten adjugate entries in the Gram order
``recip.hex``      19     r, already scaled by k
``z.hex``          152    Matched filter z(0) to z(3)
``xprime.hex``     152    x'(0) to x'(3)
``x.hex``          152    x(0) to x(3)
``out.hex``        135    {``out_last``, ``out_exp``, ``out_data``}
``count.hex``      32     Number of REs (one line)
================== ====== ===================================================================================

The Gram order is (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3), (3,3).
