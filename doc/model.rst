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
``model/accuracy.py``           Error of the model against double precision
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
   python3 model/accuracy.py                           # the figures below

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
                   pilot exponent 61 with sample and noise exponent 63, a flushed Gram matrix, a
                   21-RB job after the short ones, and a job of two RBs of rounding hazards (a noise
                   element of -1 against a larger first Gram product, and nearly equal columns whose
                   first minor and adjugate terms fall below 2^-27)
``ignored_fields`` Other values in fields that the engine ignores: noise word 1's exponent and its
                   elements 2 to 7, the imaginary parts of the noise diagonal, and the exponents of
                   subcarriers 1 to 11 of each RB
``range_ends``     Two jobs of one RB: a channel about 2^-14 in size, so that the Gram sums mix products
                   flushed to zero with small ones that are not, and samples whose exponents put x's
                   largest part at output exponent 63 with its other parts below it. The bench's
                   ``exponents`` run loads it beside ``exponents`` and ``ignored_fields``
================== =========================================================================================

Note that ``ignored_fields`` breaks the rule that all subcarriers of an RB carry the same exponents.
It checks that the engine follows the Interface chapter by taking those of the first subcarrier.

Partition trace
~~~~~~~~~~~~~~~

``tests/cases/re_trace/`` holds 336 REs for the partition and its inversion pipeline. They come from
28 one-RB jobs of one symbol each, so every twelfth RE is the last of its job. The channels are drawn
at SNRs of 0 to 40 dB with uncorrelated and strongly correlated layers. The special jobs have no
noise, zero samples, a strong interferer in N, imaginary parts on the diagonal of N (which must be
ignored), pilot exponents up to 20 apart, exponents near both ends of the float range, and samples
so large that x reaches output exponent 63. Two jobs go beyond the range, so the Gram matrix
saturates in one and flushes in the other. Line n of each file belongs to RE n, except in
``beats.hex``.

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

Accuracy
--------

We measure the model against an exact MMSE equalizer. The reference takes the same pilot words,
noise and samples, does the interpolation in double precision and solves (H^H H + N) x = H^H y with
numpy. The error of an RE is the norm of the difference over its four layers divided by the norm of
the reference x, given in dB. The SINR loss is ``10 log10(1 + e^2 / m)``, where e is the norm of the
east word's error and ``m = sigma^2 trace((H^H H + N)^-1)`` is the mean squared error of the exact
MMSE estimate itself (N is sigma^2 I in this study), so it is what the number format costs a
demapper.

The figures come from ``python3 model/accuracy.py`` at commit c2d326a (one thread, about three
minutes). Each line holds 2304 REs from 8 jobs of 2 RBs in the 12 data symbols, with the channels of
``model/scenario.py`` at a per-layer SNR, layer correlation rho and no interferer. The condition
number is the median over the line. Errors are median and 99th percentile in dB, the SINR loss is
median and 99th percentile in dB.

===== ===== ====== ============= ============= ============= =============
rho   SNR   cond   model x       east word     interpolator  SINR loss
===== ===== ====== ============= ============= ============= =============
0.0   0     15     -54.1 -44.2   -54.1 -44.2   -70.4 -61.4   0.00 0.00
0.0   10    61     -43.3 -16.5   -43.3 -16.5   -65.6 -55.6   0.00 0.34
0.0   20    88     -38.8 -16.0   -38.8 -16.0   -63.9 -50.5   0.04 1.90
0.0   30    52     -42.7 -4.9    -42.7 -4.9    -64.8 -42.9   0.24 9.49
0.0   40    42     -45.6 -7.3    -45.6 -7.3    -64.9 -49.1   1.48 19.10
0.7   0     21     -48.8 -33.9   -48.8 -33.9   -68.4 -60.7   0.00 0.00
0.7   10    69     -38.8 -15.9   -38.8 -15.9   -67.1 -57.8   0.01 1.25
0.7   20    91     -34.9 -13.1   -34.9 -13.1   -66.6 -55.5   0.11 4.64
0.7   30    161    -29.8 26.4    -29.8 26.4    -62.4 -44.0   1.86 45.22
0.7   40    164    -30.7 9.7     -30.7 9.7     -63.0 -45.5   7.04 32.60
0.9   0     31     -39.9 -22.5   -39.9 -22.5   -68.3 -60.9   0.00 0.04
0.9   10    142    -20.0 6.6     -20.0 6.6     -65.6 -54.7   0.27 11.59
0.9   20    259    -20.6 14.7    -20.6 14.7    -61.5 -50.1   0.98 28.99
0.9   30    401    -8.8 29.7     -8.8 29.7     -59.1 -41.0   13.92 46.57
0.9   40    183    -16.9 26.7    -16.9 26.7    -60.2 -46.7   18.30 57.53
===== ===== ====== ============= ============= ============= =============

Over all 34560 REs the error of x is -36.8 dB in the median and +16.1 dB at the 99th percentile.
The error follows the condition number of H^H H + N much more than the SNR:

================ ====== ============= =============
cond             REs    model x       east word
================ ====== ============= =============
1 to 10          434    -58.3 -50.3   -58.3 -50.3
10 to 100        19702  -45.0 -21.0   -45.0 -21.0
100 to 1000      12804  -22.7 14.6    -22.7 14.6
above 1000       1620   2.4 112.5     2.4 112.5
================ ====== ============= =============

The output conversion costs almost nothing. It is exact in 78.5% of the REs and its largest error
is -82.1 dB relative to x, so the east word and the model's x share their figures. The 16-bit
interpolator output stays below -41 dB at the 99th percentile. The loss is in the partition's
arithmetic: G itself carries only twelve significant bits, and the cofactor inversion and the
weighting cancel large terms when G is ill-conditioned, so an RE whose condition number is near
2^11 has lost every bit. Uncorrelated channels lose under a tenth of a dB in the median up to 20 dB
SNR and 1.5 dB at 40 dB, while strongly correlated layers at 30 dB and above lose 14 to 18 dB.

The script first evaluates the determinant and adjugate tables of the Arithmetic chapter in double
precision on 2000 random Hermitian positive definite matrices. The largest entry of
adj(G) G - det I is 1.4e-13 of det, and det agrees with numpy's determinant to 1.1e-13, so the
tables are right. The script exits non-zero when either exceeds 1e-9, which a copy of the table with
one sign flipped was seen to do.
