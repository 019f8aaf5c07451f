# Cygnus-PPM

Cygnus-PPM is the four-channel gated peak-power and droop tracker of a pulsed-radar peak power meter, built in IHP SG13G2 at 120 MHz. Each of four identical channel partitions (`ppm_channel`) corrects a 14-bit envelope stream with a short FIR, converts it to dB, counts a 1,024-bin amplitude histogram for the CCDF, and finds, fits and histograms the pulses inside a gate. The top level (`cygnus_ppm`) times and gates the four channels, merges the pulse descriptors into a 512-entry FIFO drained over a 64-bit valid/ready link, forwards the corrected trace, and carries the APB registers.

![Routed top level](runs/cygnus_ppm_route.png)

The routed partition is in `runs/ppm_channel_route.png`.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst`, the integration notes in `doc/integration.rst` and the pin plan in `doc/pin_plan.rst`. The run table and the records of the runs that decided something are in `runs/`.

## Status

Both levels are signed off. `make signoff` (run so05) ended in SIGNOFF PASS on the partition and on the top, and the project's own scripts passed: the four-state reset check, the scan shift through every chain, flat timing across both levels with every partition budget met at all four instances, the cross-level IR sum, the floorplan check at both levels, the TopMetal2 spacing check and the kit's antenna deck read strictly. The figures below come from so05 (partition run p08, top run t07), whose design files are those of commit 2e7bfaf unless a row names another run. `make signoff` from a clean checkout of that commit (so06) rebuilt both levels to the same final netlists and gave the same verdicts and figures. `signoff/pending` lists no open item. The RTL is frozen (see below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 120 MHz (8.333 ns) at slow_1p08V_125C, 5% OCV, 250 ps | partition +0.261 ns, top +0.394 ns at sign-off; flat across both levels +0.261 ns | so05 |
| Hold | met at slow and fast | partition +0.044 ns, top +0.035 ns at sign-off; flat +0.035 ns at fast | so05 |
| Partition budget at each instance | inputs by 45%, outputs by 35% of the period, hold from 0 | met at all 792 pins of the four instances in both modes; latest input 41.5% (`scan_in[0]` of `u_channel1`), latest output 29.8% | so05 |
| Partition size | about 17,000 cells | 17,175 cells at `FIR_TAPS` = 4 (frozen synthesis, ABC buffers removed) | p04 |
| Top's own size | about 11,000 cells | 6,488 cells (synthesis, ABC buffers removed) | s01 |
| Partition utilization | 52% | 52.3% placed; 54.8% on the final database with the clock tree (cells but fill, decap and tap, plus macros, over the core, as sign-off counts) | p08, so05 |
| Top outline | 1.2 tall per 1 wide | 2,319.4 x 2,782.1 um (1.1995) | t07 |
| Channels between partitions | at most 50 um, routing and repeaters only | 49.9 um; 16 repeaters, 46 clock-tree cells and no other cell in them | t07 |
| Scan chains | full scan, at most six top chains, balanced | partition 840 + 839; top 4 x 1,764 and 1,765 on `clk`, 92 on `pclk`; every chain shifts in simulation | so05 |
| Trace latency | at most 14 cycles, equal in all channels | 9 cycles, spread 0 | so05 (workload run) |
| Samples per cycle | 4.000 | 4.000 | so05 (workload run) |
| Dropped samples and pulses | 0 | 0 and 0 | so05 (workload run) |
| Coverage | 90% of lines and branches | partition 100% and 99.7%, top 99.1% and 98.3% | so05 |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 29 and 16 (its own bench), top 27 and 18 | so05 |
| DRC, LVS, antennas | clean | clean at both levels; the strict antenna deck finds nothing over 200 | so05 |
| Static IR drop | 3% per rail, 1.5% at each level | VDD: partition 0.144%, top 0.115%, sum 0.260%; VSS: 0.088%, 0.402%, sum 0.490% | so05 |

The partition's five surviving mutants and the argument for each are in the specification (Verification). The top's VSS drop rose from 0.112% (so03) to 0.402%, at the supply pins of the upper descriptor SRAM, which moved 19 um south when the north strip was widened (run t06); the cause was not analysed further, and the figure is within its limit.

## Release 1.0

| Item | Value |
|---|---|
| Version | 1.0, 2026-12-26 |
| Design commit | 2e7bfaf: RTL, constraints, flow, sign-off configuration and locked limits. Later commits change documents, run records, the hand-off scripts and the pending list (two rows of own checks removed, since both checks pass) |
| Verdicts | `ppm_channel` SIGNOFF PASS, `cygnus_ppm` SIGNOFF PASS, every own script passing, in so05 (built databases) and in so06, `make signoff` from a clean checkout of 2e7bfaf, which rebuilt byte-identical final netlists and DEF and gave the same figures |
| Open items | none in `signoff/pending`. Not checked by sign-off: metal density, the inside of the SRAMs in DRC and LVS, IR drop with the supplies ideal at the straps. Weaknesses listed above: the top's VSS drop rose to 0.402% (cause not analysed); the partition's CCDF bit-23 carry mutant survives. No hand-off view is committed |

## RTL freeze

The RTL is frozen since the channel's register readout was built in three registered steps (run p04). From there on, every RTL change needs a reason from a report, a review or a failing test, written in its commit and in `runs/`. The partition outline was fixed from the frozen synthesis at 52% utilization and the die derived from it; the specification gives the derivation (Floorplan, Outline at RTL freeze).

## Building and testing

The tools must be on `PATH`: OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, SymbiYosys with Yices and Z3, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and which this repository neither contains nor replaces. The IHP SG13G2 kit must be under `PDK_ROOT`. Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

- The test command is `scripts/test.sh`. It runs the testbenches, line and branch coverage (90% each) and the mutants through `signoff` on both levels, the four-state reset check, the fit-queue occupancy proof (`formal/run.sh`), the partition's flow through global placement with its gates, the early constraint checks of both levels and the floorplan check. `.ci/run` installs what is missing and calls it.
- `make all` takes both levels to GDS under `build/`, through the ECO stage (`make eco-ppm_channel`, `make eco-cygnus_ppm`), which reads sign-off's extraction of the routed database and repairs only what it shows. `make place-ppm_channel` and `make place-cygnus_ppm` stop after placement.
- `make signoff` builds both levels to GDS and runs `signoff` on each, then the project's own scripts: the four-state reset check, the scan shift through every chain, flat timing across both levels, the cross-level IR sum, the floorplan check, the TopMetal2 spacing check and the kit's antenna deck read strictly (`scripts/antenna_strict.sh`, built at run time from the installed deck). It runs outside CI. From built databases it took 75 minutes on 4 threads in so05: about 15 and 31 minutes for the two sign-off runs and 23 for the own scripts, of which 13 for the strict antenna deck. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `FLAT_EXCERPTS=DIR` writes the flat timing excerpts.
- `make handoff` writes the views of both levels for integration into `build/handoff` (see *Cygnus-PPM integration notes*), and `make pin-plan` writes the pin plan again from the final databases.

## Hand-off

`make handoff` builds the views of both levels from the final databases into `build/handoff`: GDS, LEF, Liberty at slow, typical and fast (each written with its corner alone loaded), the netlist with and without physical cells, sign-off's SPEF at each corner and the SDC of each mode as the timer holds it. `runs/handoff_manifest.rst` lists the views of so05 with their sizes and checksums. No view is committed, so sign-off's `rebuilt` check has nothing to compare. The integration notes (*Cygnus-PPM integration notes*) give the clocks, resets, port timing, scan chains, power joins, layers, antenna handling and SRAM tie-offs, and what sign-off did not check (metal density, the inside of the SRAMs in DRC and LVS, IR drop with ideal supplies at the straps).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; SRAMs, clock gates and synchronizers behind `ppm_sram_*`, `ppm_clock_gate`, `ppm_sync` and `ppm_reset_sync` |
| `model/`, `tb/` | Reference model and the self-checking testbenches of the partition and the top; four-state reset check |
| `formal/` | Proof of the fit queue's occupancy bound |
| `constraints/` | SDC by level and mode, and the partition budget file |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's own Tcl stages after synthesis |
| `signoff/` | Sign-off configuration of each level, the specification's limits, and the open items |
| `scripts/` | The project's own checks of what the sign-off does not measure |
| `doc/` | Specification, interface, design review, integration notes, pin plan |
| `runs/` | Run table and run records |
