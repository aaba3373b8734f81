Correlator out of context
=========================

One band correlator was synthesized alone with ``synth_ecp5 -nowidelut`` (Yosys 0.69) and placed and routed with nextpnr-ecp5 0.11.1 ``--out-of-context`` on the LFE5U-85F, speed 8, CABGA554, at 107 MHz on ``proc_clk``. Four seeds ran side by side, one thread each. The command is ``bash flow/ooc/corr/run.sh``, and ``summary.txt`` holds its figures for the final run.

First synthesis
---------------

The first netlist put both banks in distributed RAM (5,120 TRELLIS_DPR16X4 and 18,934 LUTs). The read register of each bank was an element of an unpacked array shared by the two banks, so Yosys did not take it into the memory as a synchronous read port. Each bank now has its own read register inside its generate block, and the banks map to 18 DP16KD in the 1,024 x 18 mode (9 per bank for the 160-bit word).

First run
---------

All four seeds met 107 MHz (115.00 to 116.62 MHz) with 2,933 LUTs, against 2,500 per band in the unit estimate. The four auto-product squares are built in logic, because the nine multipliers of a band go to the phase product, the four rotation products and the four cross products. They used the full 8 x 8 array of partial products. They now use the symmetric form, in which each product bit of the square appears once, which saved about 230 LUTs with the same results.

=========  ========  ======  ======  ==========  ====================
Run        LUTs      FFs     DP16KD  MULT18X18D  Fmax, seeds 1 to 4
=========  ========  ======  ======  ==========  ====================
first      2,933     1,839   18      9           116.62, 115.11, 115.00, 116.00 MHz
final      2,673     1,815   18      9           113.64, 112.70, 116.05, 116.21 MHz
=========  ========  ======  ======  ==========  ====================

The worst path on every seed is the read-out: the DP16KD output (4.26 ns clock to output) through the bank and word multiplexer into ``dump_rd_data``::

   seed 1  bank[1].words.0.6 -> dump_rd_data  (logic 4.98 ns, routing 3.82 ns)

Two correlators take 5,346 LUTs, 36 DP16KD and 18 MULT18X18D against the estimate of 5,000 LUTs, 36 RAMs and 18 multipliers, so the LUTs are 6.9% over it. A requantizer that selects the nine result bits instead of shifting the whole word was tried and saved only about 40 LUTs, so the plain shifter was kept.

Interference mask
-----------------

The mask store adds one DP16KD per correlator (128 words of 32 bits, the band's four slots) and a gate on the products ahead of the read-modify-write adder. Without ``no_rw_check`` Yosys added bypass logic for a write and a read of one word in the same cycle, 156 flip-flops and 68 LUTs for the store alone against 83 and 27 with it. The bypass is not needed, because the host writes only the load slot, which no spectrum reads. Yosys 0.69 puts the store in a DP16KD with or without ``ram_style = "block"``, and the attribute holds it there. The block RAM output passes one register before the 32-to-1 bit select, so that its 4.26 ns clock-to-output delay and the select fall in different cycles.

The run used ``OOC_JOBS=2 bash flow/ooc/corr/run.sh``, two seeds side by side. All four seeds meet 107 MHz, and the worst path on every seed is still the read-out of the finished bank::

   seed 3  bank[1].words.0.1 -> dump_rd_data  (logic 4.98 ns, routing 3.93 ns)
   Info: Max frequency for clock 'proc_clk': 112.20 MHz (PASS at 107.00 MHz)

=========  ========  ======  ======  ==========  ====================
Run        LUTs      FFs     DP16KD  MULT18X18D  Fmax, seeds 1 to 4
=========  ========  ======  ======  ==========  ====================
final      2,673     1,815   18      9           113.64, 112.70, 116.05, 116.21 MHz
mask       2,709     1,895   19      9           115.89, 117.94, 112.20, 115.87 MHz
=========  ========  ======  ======  ==========  ====================

Two correlators now take 5,418 LUTs, 38 DP16KD and 18 MULT18X18D. The mask adds 36 LUTs and 80 flip-flops to each, inside the plan's allowance of about 500 LUTs and 2 to 4 DP16KD for the mask and the table ROMs.

Not checked
-----------

The margin of the mask paths themselves was not read from the reports, which name only the worst path of each seed. The mask bus and ``mask_active_slot`` come from the control unit across the die in the full design, and their routes are not part of this run.

The ports are not placed, so the routes from the engines and to the dump reader are not included.
