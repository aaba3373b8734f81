# Filter-bank tests at 8 taps

The model and generator tests of the filter bank were written from the specification's section on the polyphase filter bank, after the move from the 4-tap Hann-windowed sinc to the 8-tap Kaiser-windowed sinc. They sit in `tests/model/test_tables.py`, `tests/model/test_pfb.py` and `tests/test_gen_rtl_tables.py`. The reference coefficients in `tests/model/reference.py` come from the specification's formula with their own Bessel series and rounding half away from zero, and numpy's Kaiser window gives the same 1,024 values.

| Check | Result on the committed model |
|---|---|
| coefficients, symmetry, range | equal to the formula, h[i] = h[1023 - i], -12,264 to 65,534 |
| efficiency of summed spectra | 0.9811 (table 0.981) |
| rejection at one bin | 53.6 dB (table 53.6 dB) |
| least rejection beyond 1.5 bins | 54.8 dB (table 54.8 dB) |
| impulse through single branches and through all 128, both engines | bit-exact with the formula and the transform, and a unit impulse without the shift returns all 1,024 coefficients |
| saturation, both engines | clamps at 131,071 and -131,072 |
| first spectra after a start | 7 invalid |
| one lost VDIF frame (FFT frames 2n and 2n + 1) | 9 spectra invalid |
| one lost sample | 8 spectra invalid, in its own channel only |
| distributed-arithmetic identity | holds for all 128 rows and 16 tap patterns; the table rebuilds the local FIR bit for bit |
| output level, white codes with 32% outer samples, 33 spectra of 8 channels | 324.4 local, 322.1 remote, 325.3 from the coefficients |

The figures were computed without the model's code: the efficiency from the branch autocorrelations, the rejections from a direct evaluation of the prototype's response on a grid of 1/64 bin refined to 1/8192 bin around the six highest points.

## Bad inputs

The generator's figure check was shown on five bad prototypes through `prototype_faults` and on two tampered copies of the model through the command line:

| Prototype | Efficiency | At one bin | Beyond 1.5 bins | Faults reported |
|---|---|---|---|---|
| 4-tap Hann-windowed sinc | 0.947 | 44.4 dB | 63.4 dB | efficiency, one bin |
| sinc zeros 128 / 0.975 samples apart (the literal reading) | 0.974 | 49.3 dB | 57.0 dB | efficiency, one bin |
| Kaiser beta 2.5 | 0.982 | 48.5 dB | 51.4 dB | one bin |
| Kaiser beta 2 | 0.983 | 44.3 dB | 48.3 dB | one bin, beyond |
| h plus a tone 10 bins out (amplitude 200) | 0.981 | 53.6 dB | 41.2 dB | beyond |

`gen_rtl_tables.py --check` passes on the committed package and fails on a copy with one coefficient changed. Run on a copy of the model with the sinc width set to 128 / 0.975 it fails with the efficiency and the one-bin rejection, and with beta 2.5 it fails with the one-bin rejection alone. In both cases it leaves the package untouched.

Every check was then seen to fail on a broken model. The engine checks do so in the suite itself: each runs once more with the model's tap count set to 4, with one coefficient raised by 64, or with the FIR clamp widened to 19 bits, and must raise an assertion (23 cases). The other checks were run against scratch copies of the tree:

| Bad input | Tests failed |
|---|---|
| 4-tap model, generator and package of commit adb466c | 37 of 79 in the three files, and the link-loss dump counts (135 valid spectra against 131) |
| generator limits lowered to 0.940 and 40 dB | 7 of 11 generator tests (every bad prototype and both tampered model copies) |
| figure check removed from the generator's render step | both tampered model copies |
| `--check` comparison disabled | the tampered package |
| model efficiency with branch sums taken before squaring (0.994) | 9 of 11 generator tests |

## Outcome

`make pytest` passes with 272 tests and the one expected failure of the PLL comparison. The link-loss test of `tests/model/test_system.py` now expects seven spectra, not three, to reach back into a run of lost frames (131, 129 and 113 valid spectra in its three seconds).

Some points stay unchecked. The clamp cannot be reached with inputs in range, because a branch sums to at most 115,509 of |h| (28,849 after the remote shift with 11-bit samples), so saturation is tested with inputs far beyond the code and rotator range. The tests cover the model and the generator only. The RTL engine and any partial-sum table it carries are not compared here. The specification's efficiency formula, read with the branch autocorrelations summed before squaring, gives 0.994 rather than 0.981. Only the per-branch reading, normalized by the 128 branches, agrees with the table and with the 4-tap trials of `runs/delay_stats/quasar_losses.md`.
