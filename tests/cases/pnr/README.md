# Cases of the place-and-route checks

| Case | Used by | Contents |
|---|---|---|
| `good` | `tests/test_pnr_report.py` | hand-written nextpnr log excerpt that meets every rule |
| `no_global` | `tests/test_pnr_report.py` | the same run with proc_clk promoted but left off the global networks, as nextpnr 0.11 did when it ran out of fabric-capable globals |
| `hold` | `tests/test_hold_check.py` | hand-written timing report, routed-netlist excerpt and clock delays in the layout of nextpnr 0.11 and `flow/clock_delays.py`: the settings of a speed grade 8 run, proc_clk with flip-flop, block RAM, LUT RAM and I/O endpoints and a path through a LUT, and adc0_clk with one flip-flop pair that meets with more to spare; the tests shorten a path, move a clock pin onto a late branch, drop a figure, a clock pin, the grade or the file, change the grade, or rename a cell to make it fail |
| `ten_clocks` | `tests/test_clock_order.py` | ten clocks, four of them on block RAM, placed, written and routed again from the written file |
