Filter bank engines out of context
==================================

Both engine variants are synthesized alone with ``synth_ecp5 -nowidelut`` (Yosys 0.69) and placed and routed with nextpnr-ecp5 0.11.1 ``--out-of-context`` on the LFE5U-85F, speed 8, CABGA554, at 107 MHz on ``proc_clk``. The command is ``bash flow/ooc/pfb/run.sh``, and ``summary.txt`` holds its figures for the latest run. The four seeds of one variant run side by side, one thread each, and the variants run one after the other. The check passes when seed 1 and at least one other seed meet 107 MHz.

8-tap engines
-------------

The 8-tap engines keep seven frames of history in block RAM (42 bits a beat local, 154 bits remote). The remote FIR multiplies the eight taps of each component on 16 MULT18X18D, with a 144-bit coefficient row read from a ROM for each sample position. The local FIR uses distributed arithmetic in two groups of four taps. Its partial-sum table has 128 rows of 16 sums (2,048 entries of 18 bits, the largest sum 67,592), and the second group reads row 127 - p with its taps reversed. Six copies of the table, each read on both ports, serve the twelve reads of a beat. Both FIRs take eight cycles from input to output, two more than the 4-tap FIRs, so the two engines of a band stay in step. The FFT is unchanged and the output beats still run 1,016 input beats behind the input, so the output bookkeeping of the engine (``out_count``, ``held_good``, ``spectrum_tag``) did not change. The correlator and the top level take the bins by ``pfb_out_valid`` and depend on no latency other than the equal latency of the two engines.

Block RAM mapping
~~~~~~~~~~~~~~~~~

The first build (commit 7719ed2) wrote the partial-sum table as constant assignments to an array, as the 4-tap RTL did. Yosys turns every read of such an array into a ROM of its own (``memory_bmux2rom``), so the twelve reads became twelve single-port ROMs of 2,048 x 18 bits, 24 DP16KD, and the local engine took 32 DP16KD. The 4-tap local engine had the same one-block-per-read mapping for its six reads.

``pfb_partial_rom`` now fills its table in an initial loop. Yosys then keeps one memory with two read ports per copy and maps it to two DP16KD of 2,048 x 9 bits. In the netlist each of the twelve blocks has 11 address bits live on both ports and both write enables tied low::

   mapping memory pfb_engine.fir.planes.copy[0].table_copy.partial_sums via $__DP16KD_
   ...
   mapping memory pfb_engine.fir.planes.copy[5].table_copy.partial_sums via $__DP16KD_

The loop first computed each entry from ``PFB_COEFFS``, which cost ``read_slang`` about 16 s a copy, and the local synthesis took 150 s. The table is now generated as ``PFB_PARTIAL_SUMS`` by ``tools/gen_rtl_tables.py``, which also checks every sum against 18 bits, and the loop only slices it. The local synthesis takes 64 s, 12 s of it in ``read_slang``. The range check was seen to fail once, with the width set to 17 bits (``row 103: 65708 does not fit 17 bits signed``), and the vector script's symmetry check once, with one coefficient raised by 1 (``not symmetric at 3``).

The remote coefficient ROM was first written as assignments too. Yosys mapped it to four blocks either way, but Verilator needed 2.4 GB to build the remote engine of the unit testbench, and the first top-level build grew past 9 GB and was killed by the kernel for lack of memory. Filled in an initial loop, the remote engine builds in 0.3 GB and the top level in 1.4 GB.

Resources
~~~~~~~~~

===========  =====  =============  ======  ======  ==========
Engine       Taps   TRELLIS_COMB   FFs     DP16KD  MULT18X18D
===========  =====  =============  ======  ======  ==========
local        4      3,658          3,147   12      12
local        8      3,906          3,595   20      12
remote       4      3,913          3,709   11      20
remote       8      4,304          5,025   18      28
===========  =====  =============  ======  ======  ==========

The block RAMs of one engine split as below. The 8-tap split is read from the mapping lines of the Yosys logs. The 4-tap split is derived from its totals by the same mapping rules and was not rerun.

================================================  =======  =======  ========  ========
Use                                               local 4  local 8  remote 4  remote 8
================================================  =======  =======  ========  ========
frame history, 1,024 beats deep                   1        3        4         9
partial-sum tables or coefficient ROM             6        12       2         4
FFT delay lines of 512, 256, 128 and 64 beats     4        4        4         4
128-point twiddle ROM                             1        1        1         1
================================================  =======  =======  ========  ========

The coefficient ROM holds 128 rows of 144 bits in four blocks of 512 x 36, so three quarters of each block are empty. Reading the row over the eight beats that share it would fit one block, but that was not built.

For the four engines (two of each) the plan adds about 1,500 LUT4, about 28 DP16KD and 16 MULT18X18D to the 4-tap design: the frame history (14 blocks), the local tables (12 blocks), the coefficients and the remote taps.

=============  =============  ========  ==========
Four engines   TRELLIS_COMB   DP16KD    MULT18X18D
=============  =============  ========  ==========
4 taps         15,142         46        64
8 taps         16,420         76        80
added          1,278          30        16
plan, added    about 1,500    about 28  16
=============  =============  ========  ==========

The frame history adds 14 blocks and the local tables 12, as planned. The coefficient ROM adds two blocks to each remote engine, which the plan did not count, so the block RAMs are two over its estimate.

Timing
~~~~~~

The figures are from the run at commit e49ef35. ``summary.txt`` now holds the run of the pipelined engines below.

=========  =====  ===========  ===========  ===========  ===========
Variant    Taps   seed 1       seed 2       seed 3       seed 4
=========  =====  ===========  ===========  ===========  ===========
local      4      155.71 MHz   151.75 MHz   156.84 MHz   158.63 MHz
local      8      163.75 MHz   156.25 MHz   160.26 MHz   159.82 MHz
remote     4      157.48 MHz   154.11 MHz   156.62 MHz   156.57 MHz
remote     8      156.32 MHz   155.59 MHz   156.03 MHz   157.80 MHz
=========  =====  ===========  ===========  ===========  ===========

Every seed meets 107 MHz, the slowest at 155.59 MHz (remote, seed 2). The pipelined adder trees and table reads are not among the worst paths. The remote engine is limited by 18 x 18 products, in the FIR and in the 128-point twiddle stage. The local engine is limited by a block RAM output (4.26 ns clock to output) into a fabric register, and on seeds 3 and 4 by the beat counter enable of the engine input, which is mostly routing::

   remote seed 2  fir.old_2 -> fir.multiply.product_im_3[0]                 (logic 3.46 ns, routing 2.97 ns)
   remote seed 3  fft.twiddle_128.im_2 -> fft.twiddle_128.im_wr_3           (logic 3.46 ns, routing 2.95 ns)
   local  seed 2  fir.history.0.1 -> fir.old_2                              (logic 4.44 ns, routing 1.96 ns)
   local  seed 3  channel_r -> beat counter enable                          (logic 1.48 ns, routing 4.77 ns)

An earlier run of the same RTL with the table filled from ``PFB_COEFFS`` (commit 5f093c1) gave local 151.65 to 159.97 MHz and remote 145.67 to 154.94 MHz on the four seeds. There the history block RAM output was the worst remote path on three seeds, and on seed 4 that net ran from row 46 to row 11 of the die.

Unit testbench
~~~~~~~~~~~~~~

``bash tb/pfb/run.sh`` compares both engines with the model in Verilator and Icarus, 32 runs, all bit-exact at commit e49ef35. The cases are random data, tones, lost samples with a lost VDIF frame (two FFT frames, nine spectra invalid), an integer delay step, a back-to-back and gapped cadence, and a restart with junk before the first frame start and resets in mid-frame. The delay step takes the integer delay of each frame from the model's ``DelayModel`` (a segment of 0.3 samples rising by 0.1 a frame, which steps from 0 to 1 between frames 6 and 7 of 16). The vector script builds the shifted input stream from those delays, and the step lies inside the windows of spectra 7 to 13.

Four faults were planted one at a time in copies of the tree of commit 83b4bf7 and run through the same script. Each of them fails the testbench, with the same counts in Verilator and Icarus:

==============================================  ========  =====================  =====================
Fault                                           Fails     Wrong per case         Passes
==============================================  ========  =====================  =====================
two oldest real history fields swapped          10 of 12  1,526 to 16,390 beats  cadence, both engines
remote coefficients of taps 4 and 5 in row 5    6 remote  2,562 to 20,488 beats  6 local
second local group read with taps not reversed  6 local   6,915 to 23,560 beats  6 remote
``spectrum_good`` over frames f - 6 to f        10 of 12  1,024 or 1,664 flags   cadence, both engines
==============================================  ========  =====================  =====================

The cadence case then ran six frames, which leaves the two oldest fields zero and gives no spectrum with a full window, so it missed two of the faults. It now runs ten frames. Planted again in the tree of commit d5f72b1, those two faults fail all 12 engine cases in both simulators, and the cadence case catches them with 256 and 512 wrong flags (window) and 3,079 and 3,078 wrong beats (history).

Top level
~~~~~~~~~

The two-unit testbench compares every VDIF frame and dump of both units with the model, and it checks in every cycle that the local and remote engines of a band deliver the same channel, bin and tag. No log below holds a message of that check.

===========  =======  ============  =====  ===================================================
Case         Commit   Checks        Wall   Command
===========  =======  ============  =====  ===================================================
bad_fcs      83b4bf7  1,224 passed  549 s  ``bash tb/top/run.sh bad_fcs lost_frames``
lost_frames  83b4bf7  1,628 passed  827 s  the same run
bad_fcs      d5f72b1  1,224 passed  271 s  ``bash tb/top/run.sh bad_fcs``
lost_frames  d5f72b1  1,628 passed  391 s  ``TOP_KEEP_BUILD=1 bash tb/top/run.sh lost_frames``
===========  =======  ============  =====  ===================================================

Every case is bit-exact. Commit 83b4bf7 differs from the final engines only in how the partial-sum table is filled.

Not checked
-----------

These runs place each engine alone, with its ports left unplaced, so routing to the feeder and the correlator and the delay of the clock network are not included. The full-design run covers them. Hold is not analysed, because nextpnr prints no hold figures for this device. The whole design was not synthesized with the 8-tap engines on this branch. Adding the engine differences above to the 4-tap synthesis (56,989 LUTs, 123 DP16KD, 116 MULT18X18D at commit 4861714) gives about 58,300 LUTs, 153 DP16KD (74% of 208) and 132 MULT18X18D (85% of 156), which is arithmetic, not a run.

Pipelining for the full-size runs
---------------------------------

In full-size run 11 the placer spread the engines over the die, and three kinds of engine path missed proc_clk, each one short out of context:

* The window bookkeeping of ``back[0].engine_local`` (seeds 2 and 3) and ``back[1].engine_local`` (seed 2). ``channel_r`` decoded through ``align``, ``beat_now`` and the channel and sample compares into the clock enables of ``frame_good``, ``earlier_good``, ``spectrum_good`` and ``spectrum_tag``, 39 endpoints between columns 9 and 89 on seed 2, worst 13.11 ns with three routes of 3.3 to 4.2 ns.
* The remote FIR multipliers of ``back[0].engine_remote`` (seeds 1 to 3, 11.71 to 13.24 ns). ``tap_re_3`` went 40 to 77 columns to its MULT18X18D and the product 30 to 50 columns back to ``product_re_4``.
* The 32-point twiddle of ``back[1].engine_local`` (seed 4, 12.19 ns), ``im_2`` to the multiplier and back to ``im_wr_3``, with 5.0 and 6.8 ns of routing.

The worst seed 2 path of run 11::

   0.40 (+0.40)  (9,88)   back[0].engine_local.channel_r_TRELLIS_FF_Q_1.Q
   4.53 (+3.52)  (22,33)  back[0].engine_local.beat_now_LUT4_Z_6.D
   9.85 (+4.17)  (89,55)  back[0].engine_local.beat_now_LUT4_Z_7_C_LUT4_A_Z_LUT4_D_Z_LUT4_D_3.D
  13.11 (+3.26)  (36,42)  back[0].engine_local.beat_now_..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q.CE

The fixes keep the latency of both engines. The bookkeeping now runs one cycle behind the beat count, on the register stage that already fed the FIR. That stage also registers, for each channel, the enable of its frame flag and the enable of its window at sample 127, and a separate enable for the spectrum tag, so every enable is one register and each window flag needs one LUT of data logic per channel instead of a channel multiplexer. The flags are read at the output more than 40 cycles after they are written, so the later update changes no output. The output count registers its two decodes (count 0 and position 0) from the count before it steps.

Each multiplier product of the remote FIR and of the three twiddle stages is registered twice, so that the first register can be placed beside its MULT18X18D and the long route runs between two registers. The cycle is taken out after the adders. The remote FIR adds its last two partial sums into the saturation stage, and each twiddle stage rounds, scales and saturates its sum in one stage. The saturation tests the bits above the 18-bit result against its sign, which is the same function as the range compare it replaces without a second carry chain. The FIR still takes eight cycles and each twiddle stage five.

``latency_tb`` now also checks the absolute latency: the first bin of every spectrum must leave 1,317 cycles after the frame start of its frame went in, on the input schedule of the feeder (the correlator's deciding cycle ``D_OPEN`` = 1,420 rests on it). The figure is the one measured on the RTL before the change. With one cycle added to each twiddle stage in a scratch copy, the engines stayed in step with each other (5,128 bins, no error) and the check failed on all six spectra (1,320 cycles against 1,317).

Out of context, the four seeds of each variant (same script, 107 MHz target):

=========  ==========  ===========  ===========  ===========  ===========  ============  ======
Variant    RTL         seed 1       seed 2       seed 3       seed 4       TRELLIS_COMB  FFs
=========  ==========  ===========  ===========  ===========  ===========  ============  ======
local      e49ef35     163.75 MHz   156.25 MHz   160.26 MHz   159.82 MHz   3,906         3,595
local      pipelined   159.64 MHz   170.10 MHz   157.33 MHz   157.51 MHz   3,878         3,954
remote     e49ef35     156.32 MHz   155.59 MHz   156.03 MHz   157.80 MHz   4,304         5,025
remote     pipelined   142.25 MHz   152.37 MHz   157.36 MHz   153.68 MHz   4,272         5,510
=========  ==========  ===========  ===========  ===========  ===========  ============  ======

Out of context the engines lose 28 and 32 LUTs and gain 359 and 485 registers. ``make synth`` of the whole design gives 58,740 LUTs (LUT4 + 2 x CCU2C), 61,618 flip-flops, 157 DP16KD and 132 MULT18X18D, against 58,839 LUTs and 59,404 flip-flops for the tree before the change (commit e8a0926, same command). Of the 2,214 added flip-flops, 358 are in each local engine and 749 in each remote engine, most of them the second product registers (464 in each remote FIR and 432 in the twiddle stages of every engine). The beat decode no longer appears among the worst local paths. The slowest seed is now remote seed 1, limited by the route into a 128-point twiddle multiplier (``wi_2`` to ``im_wi_3``, logic 3.46 ns, routing 3.57 ns), which still has a full cycle for its multiplier and one route. Out of context these runs do not show the full-size effect, because the engine is placed alone and compact. Whether the spread paths of run 11 are gone needs a full-size run, which was not made.

The unit testbench (``bash tb/pfb/run.sh``) passes all 32 runs with the pipelined engines, and these top-level cases are bit-exact at commit 73e3302, with the deciding-cycle checks of the mask cases:

==============  ============  ===========================================================================
Case            Checks        Command
==============  ============  ===========================================================================
max_fringe      1,648 passed  ``TOP_JOBS=3 bash tb/top/run.sh max_fringe mask_midrun`` (450 s)
mask_midrun     1,646 passed  the same run
lost_frames     1,642 passed  ``TOP_JOBS=3 bash tb/top/run.sh lost_frames reset_proc mask_decide_at`` (424 s)
reset_proc      1,968 passed  the same run
mask_decide_at  1,650 passed  the same run
==============  ============  ===========================================================================

The other 27 top-level cases were not run on this change.

4-tap engines
-------------

First run
~~~~~~~~~

Every seed met 107 MHz in the first run (local 150 to 164 MHz, remote 149 to 159 MHz), but the local engine used 4,573 LUTs against an average of 3,600 per engine in the unit estimate. Its taps were built from shifted coefficients, with an adder and a negation per product, and cost about 1,000 LUTs, more than the FFT stage that follows. The remote FIR, which uses multipliers, cost about 430.

Fix
~~~

The local taps were moved to distributed arithmetic over the three bit planes of the 3-bit input. A block RAM table held, for every sample position, the sums of the four coefficients for each of the 16 tap patterns, and the FIR added the three plane sums with weights 1, 2 and -4. The 4-tap prototype was symmetric within one group, so the table held 64 rows of 16 sums and rows 64 to 127 read their mirror row with the taps reversed. The result is exact for every 3-bit input, including -4 and +-2.

==========  ============  ========  ======  ==========  ==================
Variant     Run           LUTs      FFs     DP16KD      MULT18X18D
==========  ============  ========  ======  ==========  ==================
local       first         4,573     3,403   8           12
local       final         3,658     3,147   12          12
remote      final         3,913     3,709   11          20
==========  ============  ========  ======  ==========  ==================

The worst 4-tap local path ran from the partial-sum table output (4.10 ns clock to output of the DP16KD) through the 21-bit adder of the planes, and the worst remote paths were the 18 x 18 products of the 32-point twiddle stage::

   local  seed 1  fir.planes.plane_re_3_DP16KD_DOA9 -> fir.planes.low_re_4  (logic 5.23 ns, routing 1.19 ns)
   remote seed 1  fft.twiddle_32.wi_2 -> fft.twiddle_32.im_wi_3           (logic 3.46 ns, routing 2.89 ns)

About 2,900 LUTs of each engine are the FFT: seven butterflies, each with four 19-bit adders and three 36-bit multiplexers, and three twiddle stages with two 37-bit adders and an 18-bit saturation on each component. The FFT carries the 18 bits of the specification. The FIR output stays below 2^15, so a 16-bit FFT would give the same bins for every engine input and save about 300 LUTs per engine, but it would not compute the specified transform for other inputs and was not done.
