PPS start decision and correlator opening
=========================================

Cause
-----

On seed 4 of place-and-route run 11 (RTL of commit 2a3de61) two short decisions missed ``proc_clk`` because their few LUTs were spread over the die.

The start of the time base ran from the PPS input register in its I/O cell at column 0 through four LUT levels into the clock enable of the ``second`` register, 29 endpoints from 13.14 to 13.66 ns::

   0.50  (0,92)   pps_in$tr_io$IOL.RXDATA1
   3.94  (22,45)  time_base.pps_level_LUT4_D.D
   5.39  (46,45)  time_base.pps_level_LUT4_D_Z_LUT4_D.D
   7.52  (27,28)  time_base.running_LUT4_C_Z_LUT4_Z.A
  12.46  (94,69)  time_base.second_TRELLIS_FF_Q_CE_LUT4_Z.D
  13.66  (97,73)  time_base.second_TRELLIS_FF_Q_6.CE

The opening of band 1 ran from the tag register of the local filter-bank engine through the period marker's compare of the tag's second, its phase select and the correlator's first-bin gate into ``mask_open``, 13.62 ns, with one LUT placed at column 59 between an engine and a correlator at columns 108 to 122::

   0.40  (108,83)  back[1].engine_local.pfb_out_tag_TRELLIS_FF_Q_15.Q
   4.32  (120,79)  back[1].marker.tag_valid_LUT4_D_Z_LUT4_D.D
   8.39  (59,49)   back[1].marker.tag_first_LUT4_D_Z_LUT4_Z_1.C
  13.41  (122,81)  back[1].correlate.pfb_period_start_LUT4_C.C
  13.62  (122,81)  back[1].correlate.mask_open_TRELLIS_FF_Q.DI

Neither decision can take a register stage. The PPS edge defines cycle 0 of the time base, and the first bin of an opening spectrum reaches the correlator inputs in cycle ``g_f + 1419``, one cycle before the deciding cycle. Both fixes therefore keep the latency and move everything except the late input into registers.

Fix
---

The time base keeps the PPS level as the only late input of each decision. The history of the edge detector, the armed start (``start_ready``), the end of the second and both window flags are registered a cycle ahead, and the window flags are compared on the count itself, not on the count after the start select. The ``second`` and sample counters are loaded in their own block, so their enables need no ``running`` term.

The period marker registers, for the next cycle, the mark that a tag of an odd second and a tag of an even second would give. A new second is seen from the lowest bit of the tag's second, because the second of consecutive spectra steps by at most one. A first bin then passes one LUT of the marker and the first-bin gate of the correlator. The marks take the ``period`` of the cycle before, which differs from the previous marker only in the cycle in which ``period`` changes, inside the 31 cycles in which the marker is not expected to mark.

LUT levels were counted on the netlists of ``synth_ecp5 -nowidelut`` (Yosys 0.69), with the time base alone and with the marker and one correlator behind a register stage that stands in for the engine outputs. The old time base gives the same cells as the run 11 path.

====================================================  =======  =======
LUT levels                                            Before   After
====================================================  =======  =======
PPS level to ``second`` (enable and data)             3 to 4   2
PPS level to any time base flop                       up to 4  up to 3
engine tag register to ``mask_open``                  8        2
engine valid, channel and bin to ``mask_open``        3        3
====================================================  =======  =======

Synthesized alone, the time base went from 178 LUT4 and 126 flip-flops to 156 and 129, and the marker from 191 LUT4, 48 CCU2C and 96 flip-flops to 194, 57 and 85, because it keeps one bit of the last tag's second instead of 14 and computes the phase after next for its marks.

Checks
------

``bash tb/timebase/run.sh`` passes unchanged in Verilator and Icarus (282,900 checks) on each version. A bounded equivalence check of the new time base against the old one (SymbiYosys with a 40-cycle second and free PPS, start, start second and reset inputs, a scratch miter that is not part of the flow) found no difference in any output over 126 cycles from reset for the first version of the change and over 97 cycles for the final one. The unit testbench does not catch a start taken one cycle late when the PPS edge follows the start input directly, and the bounded check finds that fault at cycle 3. The unit testbench does catch the two marks swapped (164 failed checks). The marker check against the old marker, with the tag's second stepping by at most one and ``period`` unchanged in a cycle with a tag, ran to 32 cycles only, which covers the first tag and most of the first division, so the unit testbench is the main check of the marker.

The top-level cases were run with ``bash tb/top/run.sh``, first on the marker change with the first version of the time base, then on the final RTL:

=================  =====================  =====================
Case               First run              Final RTL
=================  =====================  =====================
pps_glitch         pass, 1,236 checks     pass, 1,236 checks
pps_missing        pass, 1,642 checks     pass, 1,642 checks
pps_high_at_reset  pass, 1,705 checks     pass, 1,705 checks
mask_decide_at     pass, 1,650 checks     pass, 1,650 checks
mask_midrun        pass, 1,646 checks     pass, 1,646 checks
=================  =====================  =====================

On the final RTL reset_proc (1,968 checks), mask_proc_reset (1,569) and stale_start (1,236) pass as well. ``make lint`` is clean, and ``bash tb/corr/run.sh`` passes. ``make synth`` on the final RTL gives 58,831 LUTs (37,089 LUT4 and 10,871 CCU2C), 59,385 flip-flops, 157 DP16KD and 132 MULT18X18D, against 58,875 LUTs and 59,383 flip-flops at commit 2a3de61 (``runs/synth``).

Not checked
-----------

The full design was not placed, so the routed delays of both paths are not measured. The time base was placed out of context with a stand-in PPS register fixed at column 2, row 92 and its output registers fixed at columns 88 to 99 (nextpnr-ecp5 0.11.1, four seeds, a scratch script that is not part of the flow). The worst path of every run but one (the old time base on seed 2) starts with the 4.0 to 4.7 ns route from the stand-in. That placement does not reproduce the spread of run 11, so the figures compare the two versions and do not predict the full design:

==========  ===================================  ======================================
Time base   Fmax, seeds 1 to 4 (MHz)             Worst path, seed 1
==========  ===================================  ======================================
before      121.24, 132.73, 128.90, 129.99       8.25 ns, four LUTs, 7.13 ns of routing
after       146.07, 141.10, 135.89, 144.43       6.85 ns, three LUTs, 5.91 ns of routing
==========  ===================================  ======================================

The marker was not placed. ``bash flow/ooc/corr/run.sh`` times the correlator alone, whose file did not change (112.78, 116.13, 116.67 and 116.16 MHz, worst path the read-out on every seed), and it leaves ``pfb_period_start`` as an unplaced port. The first-bin decode of the correlator still takes three LUT levels from the engine's valid, channel and bin registers.
