# Cygnus-PPM

Cygnus-PPM is the four-channel gated peak-power and droop tracker of a pulsed-radar peak power meter, built in IHP SG13G2 at 120 MHz. Each of four identical channel partitions (`ppm_channel`) corrects a 14-bit envelope stream with a short FIR, converts it to dB, counts a 1,024-bin amplitude histogram for the CCDF, and finds, fits and histograms the pulses inside a gate. The top level (`cygnus_ppm`) times and gates the four channels, merges the pulse descriptors into a 512-entry FIFO drained over a 64-bit valid/ready link, forwards the corrected trace, and carries the APB registers.

![Routed top level](runs/cygnus_ppm_route.png)

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the design review in `doc/design_review.rst`. The run table and the records of the runs that decided something are in `runs/`.

## Status

The design is not signed off. Both levels are routed to GDS at 120 MHz (runs p03 and t03), and a first sign-off run of the partition has been made (so01); the top's sign-off, flat timing on extracted parasitics and IR drop have not run yet. The open items stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 120 MHz (8.333 ns) at slow_1p08V_125C, 5% OCV, 250 ps | partition -0.193 ns (one reset recovery endpoint), top met; flow's own extraction | p03, t03 |
| Hold | met at slow and fast | met at both corners, both levels | p03, t03 |
| Partition size | about 17,000 cells | 17,150 cells at `FIR_TAPS` = 4 (synthesis, ABC buffers removed) | s01 |
| Top's own size | about 11,000 cells | 6,488 cells (synthesis, ABC buffers removed) | s01 |
| Partition utilization | 52% | 52.4% (placed, cells plus macros over core) | p02 |
| Top outline | 1.2 tall per 1 wide | 2,314.6 x 2,778.3 um (1.200) | t02 |
| Channels between partitions | at most 50 um | 49.9 um | t02 |
| Trace latency | at most 14 cycles, equal in all channels | 9 cycles, spread 0 | bench, workload run |
| Samples per cycle | 4.000 | 4.000 | bench, workload run |
| Dropped samples and pulses | 0 | 0 and 0 | bench, workload run |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 70% and control pass, top 77% and control pass | CI |
| DRC | none | 4 rules at the partition (M2.b, M2.d, M3.d, M4.d) | so01 |
| Static IR drop | 3% per rail, 1.5% each level | not run | |

## Building and testing

The tools must be on `PATH`: OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and which this repository neither contains nor replaces. The IHP SG13G2 kit must be under `PDK_ROOT`. Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

- The test command is `scripts/test.sh`. It runs the testbench, line and branch coverage (90% each) and the mutants through `signoff` on both levels, the four-state reset check, the partition's flow through global placement with its gates, the early constraint checks of both levels and the floorplan check. `.ci/run` installs what is missing and calls it.
- `make all` takes both levels to GDS under `build/`; `make place-ppm_channel` and `make place-cygnus_ppm` stop after placement (about 3 minutes on 4 threads).
- `make signoff` builds both levels to GDS and runs `signoff` on each, then the project's own checks. It takes hours and runs outside CI. After the sign-off runs it runs the project's own scripts: the four-state reset check, the scan shift through every chain, flat timing across both levels, the cross-level IR sum, the floorplan check and the TopMetal2 spacing check. `make signoff` has not been run end to end yet.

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
