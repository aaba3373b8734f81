# Bit-exact model

The package `ddor_model` is plain Python 3.11 with numpy. Every function computes on int64 arrays and follows the specification to the bit, so the RTL testbenches compare against it without tolerance. Put `model/` on `PYTHONPATH` (the Makefile does) and import the modules by name.

## Layout

| Module | Contents |
|---|---|
| `params` | `Params` with the top-level sizes, `PRODUCTION` and `SIMULATION` |
| `tables` | `SIN_TABLE`, `ROT_COS`, `ROT_SIN`, `FD_COS`, `FD_SIN`, `DROOP_TAPS`, `CIC_TAPS`, `PFB_COEFFS`, `twiddle(N, e)`, and `rnd`, `sat`, `wrap` |
| `frontend` | NCO and mixer, CIC, droop compensator, quantizer with threshold loop, channel word, sample validity, the whole band |
| `pcal` | phase-calibration bins per second and their 8-point DFT |
| `vdif` | data frames, phase-cal records, header parsing, the frames of a band |
| `ethernet` | UDP frames with IPv4 checksum and FCS, port 0 acceptance, ARP reply |
| `signals` | synthetic IF bands of both stations |
| `vectors` | stimulus and expected files for the unit testbenches |
| `ring`, `network`, `feeder`, `pfb`, `correlator`, `fit`, `dump`, `unit`, `system`, `host`, `stats` | the back end and the two-unit system |
| `mask` | `MaskStore`, the four interference mask slots of a unit, and `MaskHost`, which applies the host's mask commands and proc resets to it in cycle order |

`tools/gen_rtl_tables.py` writes `rtl/ddor_tables_pkg.sv` from `tables`. Each table is a function of its index there (`SIN_TABLE(index)`), because Icarus reads no array parameters. `make tables` fails when the committed package differs from the generator output.

## Front end

A band is run from the start PPS with `frontend.band(x, channels, params, band_valid)`. `x` holds the ADC samples of cycles 0 to 10K - 1, `band_valid` the per-cycle flag, and `channels` eight `ChannelConfig` entries (`freq_word`, `phase_word`, `rot_word`, `thresh_init`). The result carries, per channel sample, the channel `words`, the `valid` flags, the codes (0 to 3), `y`, `d`, and the threshold of every block. `frontend.channel_config(freq_hz, comb_offset_hz)` works out the NCO and rotation words. For long runs `BandChain(channels, params).run(x, band_valid)` takes the same stream in chunks of whole channel samples and gives the same words.

The stage functions take and return plain arrays:

| Function | Returns |
|---|---|
| `nco_mix(x, freq_word, phase_word, n0=0)` | `m_re`, `m_im` of cycles `n0` on |
| `cic(m, history=None)` | `c[k]` for k = 0.. of a stream that starts at a multiple of 10 |
| `cic_to_droop(c)` | `d[k]` |
| `droop(d, history=None)` | `y[k]` |
| `quantize(y_re, y_im, thresh_init, block, invalid_mask)` | codes and the threshold used in each block |
| `channel_word(code_re, code_im)`, `split_word(words)` | words from (K, 8) codes and back |
| `sample_valid(band_valid)` | validity of each channel sample |
| `pcal.pcal_bins(code_re, code_im, rot_word, k0, params, valid)` | seconds, bins (S, C, 8, 2), completeness |
| `vdif.band_frames(words, valid, thread, station, start_second, params, epoch)` | `(Header, bytes)` per whole frame |
| `vdif.pcal_record(second, bins, station, epoch, invalid)` | the thread 2 record |
| `ethernet.udp_frame(port, identification, payload)` | frame from destination MAC to FCS |
| `ethernet.receive(frame, port)` | `accept`, `arp` or the drop cause, with the payload |

On one core the front end takes about 0.3 s per band for a simulated second (256,000 cycles), and the signal generator about 2 s for both stations and both bands.

## Station signals

`signals.Scenario` holds two `BandSetup` (sky frequency of IF 0, passband, comb amplitude), two `StationSetup` (receiver noise rms, instrument delay and phase knots per band), the sources (`NoiseSource` for a quasar, `ToneSource` for a carrier with DOR tones, each with its own delay polynomial) and a seed. `generate(count)` returns int64 samples of shape (station, band, count). `signals.quasar_scenario()` and `signals.dor_scenario()` build ready cases. The module docstring states the signal model, the sign of the delay, where the comb is injected and the interpolation error.

## Test vectors

`python3 -m ddor_model.vectors UNIT FOLDER [--seed N] [--production]` writes the files of one unit. Each file holds one value per line in hexadecimal, two's complement at the width given, zero padded and readable by `$readmemh`. Per-cycle files have one line per proc cycle from the start PPS, per-sample files one line per channel sample, and `chC_` files belong to channel C.

| Unit | Inputs | Expected outputs |
|---|---|---|
| `ddc` | `x` (12), `band_valid` (1), `config` (32) | `chC_m_re`, `chC_m_im` per cycle (14), `chC_d_*`, `chC_y_*` (16), `chC_code_*` (2), `chC_threshold` per block (16), `sample_valid` (1), `words` (32) |
| `droop` | `chC_d_re`, `chC_d_im` (16) | `chC_y_re`, `chC_y_im` (16) |
| `quantizer` | `chC_y_re`, `chC_y_im` (16), `sample_valid` (1), `config` (16) | `chC_code_*` (2), `chC_threshold` (16), `words` (32) |
| `pcal` | `words` (32), `sample_valid` (1), `config` (32) | `bins` (32) |
| `frames` | `words` (32), `sample_valid` (1), `registers` (48) | `vdif` (8), `pcal_record` (8), `ethernet` (8), `ethernet_length` (16) |

`config` of `ddc` and `pcal` lists, per channel 0 to 7, `freq_word`, `phase_word`, `rot_word` and `thresh_init`. `config` of `quantizer` lists `thresh_init` per channel. `bins` runs over second, channel, bin, then real and imaginary part. `registers` lists `station_id`, `vdif_epoch`, `start_second`, `own_mac`, `peer_mac`, `own_ip`, `peer_ip`, `vdif_port` and the first IPv4 identification. `vdif` holds the band 0 data frames back to back, and `ethernet` holds every frame sent on port 0, with the record of second 0 after its last data frame. The `ddc` input contains one outage and full-scale runs that drive the mixer into saturation.

## Interference mask

Each unit keeps one `MaskStore`. `write(channel, word, value)` and `commit(generation)` are the host writes, `open_period()` is the deciding cycle of an opening spectrum and `proc_reset()` drops a pending commit. The correlator takes the band's eight channel masks of the mask in force with every spectrum (`Correlator.spectrum(..., mask=)`), the fit the finished mask (`fit.fit(..., interference=)`), and `dump.Dump` carries its generation and bits in format version 2.

`Unit.back_end` opens the mask at `g_f + D_OPEN` of every opening frame (`unit.D_OPEN`, 1,420 cycles at the correlator ports), after every mask command executed in an earlier cycle. A top-level scenario gives the commands under `masks`, each with `unit`, `generation`, `bins` (channel to a list of natural bins or `"all"`, other channels clear) and optionally `"commit": false`, timed either by `at` (seconds after the start PPS, executed about 1,000 cycles later) or by `decision` (`[s, offset]`, exactly `offset` cycles from the deciding cycle of the period that opens at scenario second `s`). A command timed by `at` within 20,000 cycles of a deciding cycle or a proc reset is timing-dependent. `port1_off` (`[at, seconds]` for both units, `[at, seconds, unit]` for one) holds the port 1 transmitter off, and a dump that cannot leave before the next deciding cycle is cut off there. The vectors mark it `cut`, because the host receives an unknown number of its first segments. `phy_setup_failed` (`[unit, port, scenario second]`) sets dump flag 11 or 12 of that period. `reads` (`unit`, `at`, `register` of `mask_active`, `mask_pending` or `dump_overrun`) has the host read a register, and the vectors give the value that the model holds at the read, which is timing-dependent within 20,000 cycles of a mask command, an opening, a cut-off or a proc reset. The vectors also list the deciding cycle of every opening. `segment_frames` gives the start frame of each delay segment in FFT frames from the first frame of the start second, in place of `segments` and its one segment a second, and each segment's registers are those of its own start frame. Segment 0 is written before the start and segment i half a second after segment i - 1 would take over at its default start, so a start frame that the feeder has already passed gives a late segment.
