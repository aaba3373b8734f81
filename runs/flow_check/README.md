# Flow check of the device, package and grade

`tools/flowcheck.py` compared only the Makefile's `DEVICE` line with the release part, and accepted `flow/pnr.sh` whenever its text held `$DEVICE`. `flow/pnr.sh` sets its own `DEVICE`, and every timing figure of the project comes from it, so a grade changed there went through. The out-of-context scripts each carry their own device options, which nothing read, and `tools/hold_check.py` took the grade 8 hold table whatever grade the routed run used.

The check now reads every `nextpnr-ecp5` and `ecppack` command of the Makefile, `flow/pnr.sh` and the scripts under `flow/`, with the variables each file fixes expanded, and fails unless device, package and grade each appear once as `--85k`, `CABGA554` and `8`. A missing command, a default left to the environment or an option it cannot read fails too. The hold check takes the grade from the `arch.speed` setting that nextpnr writes into the routed netlist and fails a seed without it or of another grade.

| Input (copy of the tree at 1d88d3e) | Old check | New check (d49cb96) |
|---|---|---|
| `flow/pnr.sh` device line at `--speed 6` | exit 0 | exit 1, `flow/pnr.sh:28: nextpnr-ecp5 runs device --85k, package CABGA554, speed 6` |
| the same line at `--25k --package CABGA256 --speed 6` | exit 0 | exit 1 |
| `tests/test_flowcheck.py` (24 tests) | 23 fail | 24 pass |
| routed netlist with `arch.speed` 6 | exit 0, grade 8 hold time 0.232 ns | exit 1, grade 6 hold time 0.306 ns, `hold: not checked` |
| routed netlist without `arch.speed` | exit 0 | exit 1, `names no speed grade` |

The planted fault F10 was drawn on the device line of `flow/pnr.sh` with `tools/faults.py draw --kind flow --file flow/pnr.sh --line DEVICE= --seed 1` (operator `speed_swap`, `--speed 8` to `--speed 6`). `tools/faults.py run F10` reported it missed by the old check and caught by the new one; F04 and F05 were caught in the same run. Rows F01 to F09 are unchanged.

Not checked: a command-line override such as `make pack DEVICE=...`; the forbidden options of the out-of-context scripts, which are still found by a text search of the Makefile and the top-level flow files only; the device and package of the routed netlist in the hold check, which reads only the grade. The option lists are those of nextpnr 0.11 and ecppack 1.4, so an option that a later version adds fails the check until it is listed.
