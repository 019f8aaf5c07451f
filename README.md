# Cygnus-PPM

Cygnus-PPM is the four-channel gated peak-power and droop tracker of a pulsed-radar peak power meter, built in IHP SG13G2 at 120 MHz. Each of four identical channel partitions (`ppm_channel`) corrects a 14-bit envelope stream with a short FIR, converts it to dB, counts a 1,024-bin amplitude histogram for the CCDF, and finds, fits and histograms the pulses inside a gate. The top level (`cygnus_ppm`) times and gates the four channels, merges the pulse descriptors into a 512-entry FIFO drained over a 64-bit valid/ready link, forwards the corrected trace, and carries the APB registers.

![Routed top level](runs/cygnus_ppm_route.png)

The routed partition is in `runs/ppm_channel_route.png`.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the design review in `doc/design_review.rst`. The run table and the records of the runs that decided something are in `runs/`.

## Status

The design is not signed off. Both levels are routed to GDS at 120 MHz and have had a complete sign-off run through `make signoff` (so03). The partition ends in SIGNOFF OPEN with only its mutant bar open (23 of 30 against 26), and the top in SIGNOFF OPEN with only `levels` open, since the partition's run is open. Two of the project's own checks have a miss each: flat timing (one partition pin over its setup budget) and the stricter antenna deck (two gates). Every open item stands in `signoff/pending` with its figure. The partition's seven surviving mutants cannot be reached through the top, which is where the bench tests the partition; a bench of the partition alone, which could reach two of them (a set `cfg_addr[11]` and a write to a CCDF address), does not exist yet. The RTL is frozen (see below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 120 MHz (8.333 ns) at slow_1p08V_125C, 5% OCV, 250 ps | partition +0.264 ns, top +0.147 ns at sign-off; flat across both levels +0.147 ns | so03 |
| Hold | met at slow and fast | partition +0.043 ns, top +0.032 ns at sign-off; flat +0.032 ns at fast | so03 |
| Partition size | about 17,000 cells | 17,175 cells at `FIR_TAPS` = 4 (frozen synthesis, ABC buffers removed) | p04 |
| Top's own size | about 11,000 cells | 6,488 cells (synthesis, ABC buffers removed) | s01 |
| Partition utilization | 52% | 52.3% placed, 53.1% on the final database (cells plus macros over core) | p07 |
| Top outline | 1.2 tall per 1 wide | 2,319.4 x 2,782.1 um (1.1995) | t05 |
| Channels between partitions | at most 50 um | 49.9 um | t05 |
| Scan chains | full scan, at most six top chains, balanced | partition 840 + 839; top 4 x 1,764 and 1,765 on `clk`, 92 on `pclk`; every chain shifts in simulation | so03 |
| Trace latency | at most 14 cycles, equal in all channels | 9 cycles, spread 0 | bench, workload run |
| Samples per cycle | 4.000 | 4.000 | bench, workload run |
| Dropped samples and pulses | 0 | 0 and 0 | bench, workload run |
| Coverage | 90% of lines and branches | about 99% lines, 98% branches at both levels | CI |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 23 and 15 (open), top 27 and 18 | so03 |
| DRC, LVS | clean | clean at both levels | so03 |
| Partition budget at each instance | inputs by 45%, outputs by 35% of the period | met at every pin but `scan_in[0]` of `u_channel3` in func at slow (47.6%) | so03 |
| Static IR drop | 3% per rail, 1.5% at each level | partition 0.142%, top 0.119%, sum 0.260% (VDD, the worse rail) | so03 |

## RTL freeze

The RTL is frozen since the channel's register readout was built in three registered steps (run p04). From there on, every RTL change needs a reason from a report, a review or a failing test, written in its commit and in `runs/`. The partition outline was fixed from the frozen synthesis at 52% utilization and the die derived from it; the specification gives the derivation (Floorplan, Outline at RTL freeze).

## Building and testing

The tools must be on `PATH`: OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and which this repository neither contains nor replaces. The IHP SG13G2 kit must be under `PDK_ROOT`. Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

- The test command is `scripts/test.sh`. It runs the testbench, line and branch coverage (90% each) and the mutants through `signoff` on both levels, the four-state reset check, the partition's flow through global placement with its gates, the early constraint checks of both levels and the floorplan check. `.ci/run` installs what is missing and calls it.
- `make all` takes both levels to GDS under `build/`; `make place-ppm_channel` and `make place-cygnus_ppm` stop after placement (about 3 minutes on 4 threads).
- `make signoff` builds both levels to GDS and runs `signoff` on each, then the project's own scripts: the four-state reset check, the scan shift through every chain, flat timing across both levels, the cross-level IR sum, the floorplan check and the TopMetal2 spacing check. It runs outside CI; from built databases it takes about 50 minutes on 4 threads, and a build from a clean checkout adds about 45. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- The kit's antenna deck, made stricter as described in the sign-off's closing notes, is not part of `make signoff`; it was run by hand on the final top GDS (run so03).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; SRAMs, clock gates and synchronizers behind `ppm_sram_*`, `ppm_clock_gate`, `ppm_sync` and `ppm_reset_sync` |
| `model/`, `tb/` | Reference model and self-checking testbench; four-state reset check |
| `constraints/` | SDC by level and mode, and the partition budget file |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's own Tcl stages after synthesis |
| `signoff/` | Sign-off configuration of each level, the specification's limits, and the open items |
| `scripts/` | The project's own checks of what the sign-off does not measure |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table and run records |
