# Hand-written nextpnr log excerpts for tests/test_pnr_report.py: good meets every rule; no_global is the same run with proc_clk promoted but left off the global networks, as nextpnr 0.11 did when it ran out of fabric-capable globals.
