# Cygnus-PPM

Cygnus-PPM is the four-channel gated peak-power and droop tracker of a pulsed-radar peak power meter, built in IHP SG13G2 at 120 MHz. Each of four identical channel partitions (`ppm_channel`) corrects a 14-bit envelope stream with a short FIR, converts it to dB, counts a 1,024-bin amplitude histogram for the CCDF, and finds, fits and histograms the pulses inside a gate. The top level (`cygnus_ppm`) times and gates the four channels, merges the pulse descriptors into a 512-entry FIFO drained over a 64-bit valid/ready link, forwards the corrected trace, and carries the APB registers.

Release 1.1 adds a trigger holdoff (`TRIG_HOLDOFF` at 0x0028), built as a functional ECO on release 1.0's routed top with the partitions as released.

Release 1.2 is the 133 MHz speed grade of release 1.1 (`clk` at 7.5 ns): the same function, SRAMs, outlines, ports, pins and pin order, laid out again beside the released levels as `ppm_channel_133` and `cygnus_ppm_133`, so that the chip changes only its timing views.

Release 1.3 is release 1.2 at lower power (`ppm_channel_133lp` and `cygnus_ppm_133lp`): clock trees sized to their load, clock gates on registers whose enables are low in most cycles, and SRAM read enables only on a read, with release 1.2's function, timing, outline and pins. The workload's power falls from 63.60 to 38.09 mW.

Release 1.4 repairs the defects of release 1.3 (`ppm_channel_133fix` and `cygnus_ppm_133fix`): a reset of one clock domain alone no longer lets the other side of the APB handshake start an access or take an answer, nor change the answer word or the held request word while the other side may take it; APB transfers keep their stated lengths at `clk` 8.333 and 7.5 ns; a pulse longer than 2^25 cycles gets its first sample's stamp; and the top's five `clk` scan chains are balanced. Outline, ports, pins and pin order are release 1.3's, which are release 1.1's.

![Routed top level of release 1.1](runs/cygnus_ppm_eco_route.png)

The routed partition is in `runs/ppm_channel_route.png`, release 1.0's top in `runs/cygnus_ppm_route.png`, and the cells of the ECO in `runs/e01_eco_region.png`. The grade's routed partition and top are in `runs/ppm_channel_133_route.png` and `runs/cygnus_ppm_133_route.png`. Release 1.3's are in `runs/ppm_channel_133lp_route.png` and `runs/cygnus_ppm_133lp_route.png`. Release 1.4's are in `runs/ppm_channel_133fix_route.png` and `runs/cygnus_ppm_133fix_route.png`.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst`, the integration notes in `doc/integration.rst` and the pin plan in `doc/pin_plan.rst`. The run table and the records of the runs that decided something are in `runs/`.

## Status

Release 1.4, the repair of release 1.3, is built (so19) but not signed off: its partition gives SIGNOFF PASS, and its top passes every check but `mutants`, which falls short of the bar (22 of 30 against 26); every own script passes on both levels, the clock-slew check and the strict antenna deck included. The top is laid out again with the APB handshake mended: no order in which `rst_n`'s clears land can load the answer word while it waits for the `pclk` side, no `presetn` clear can reload the held request word while the `clk` side may take it, and transfers keep their stated lengths at `clk` 8.333 and 7.5 ns. Each repair's test passes on release 1.4 and fails on release 1.3 or on release 1.4's earlier sources (design review, rows D1 to D7); see its section below.

Release 1.3 is signed off at both of its levels, with every own script passing on its top and the clock-slew check on both levels, in `make signoff` from a clean checkout (so12), whose final netlists and DEF equal those of the development build so11 at its two levels and those of so09 at the five levels of releases 1.0 to 1.2; `signoff run --release` on its two levels gave SIGNOFF PASS with the same figures (so13); see its section below. Release 1.2 is signed off at both of its levels, with every own script passing on its top, in `make signoff` from a clean checkout of its design commit (so09); see its section below. Releases 1.0 and 1.1 are signed off. Release 1.1's top (the ECO, run e01) ended in SIGNOFF PASS under its own configuration, with its goals and `frozen` met, and every own script passed on it (run so07). `make signoff` from a clean checkout of release 1.1's design commit (so08) rebuilt release 1.0's partition and top and the ECO byte-identical to those databases and gave SIGNOFF PASS for the partition, the release 1.0 top and the ECO top, with every own script passing on both tops; so09, from release 1.2's design commit, did so again with the same final netlists and DEF, and release 1.1's hand-off views built from it equal so07's manifest in every LEF, netlist, Liberty and SDC. Release 1.0's figures come from so05 (partition run p08, top run t07), whose design files are those of commit 2e7bfaf, and `make signoff` from a clean checkout of that commit (so06) rebuilt both levels to the same final netlists. The figures below are release 1.1's: the partition is release 1.0's and its figures are from so05; the top's are from so07 unless a row names another run. `signoff/pending` lists release 1.4's open items and none of releases 1.0 to 1.3, and `signoff run --release` on so09's build, which judges the release bars under which nothing may be open, gave SIGNOFF PASS at all five levels with every figure equal to so09's (so10). Every timing view, in the flow and in the hand-off, is written in a session with its corner alone loaded, and each fast view reads its own corner's clock-to-output (v01). Flat timing also reports the worst path inside each partition instance: at every release, level and corner it reads the same as or better than the partition's own sign-off (v02). The RTL, model, bench, constraints and flow are frozen as released (see below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 120 MHz (8.333 ns) at slow_1p08V_125C, 5% OCV, 250 ps | partition +0.261 ns, top +0.382 ns at sign-off; flat across both levels +0.261 ns | so05, so07 |
| Hold | met at slow and fast | partition +0.044 ns, top +0.035 ns at sign-off; flat +0.035 ns at fast | so05, so07 |
| Partition budget at each instance | inputs by 45%, outputs by 35% of the period, hold from 0 | met at all 792 pins of the four instances in both modes; latest input 41.5% (`scan_in[0]` of `u_channel1`), latest output 29.8% | so07 (flat) |
| Partition size | about 17,000 cells | 17,175 cells at `FIR_TAPS` = 4 (frozen synthesis, ABC buffers removed) | p04 |
| Top's own size | about 11,000 cells | 6,488 cells in release 1.0 (synthesis, ABC buffers removed); the ECO adds 369 | s01, e01 |
| Partition utilization | 52% | 52.3% placed; 54.8% on the final database with the clock tree (cells but fill, decap and tap, plus macros, over the core, as sign-off counts) | p08, so05 |
| Top outline | 1.2 tall per 1 wide | 2,319.4 x 2,782.1 um (1.1995), unchanged by the ECO | t07, so07 |
| Channels between partitions | at most 50 um, routing and repeaters only | 49.9 um; 16 repeaters, 46 clock-tree cells and no other cell in them | so07 |
| Scan chains | full scan, at most six top chains, balanced | partition 840 + 839; top 5 x 1,774 on `clk`, 92 on `pclk`; every chain shifts in simulation | so07 |
| Trace latency | at most 14 cycles, equal in all channels | 9 cycles, spread 0 | so07 (workload run) |
| Samples per cycle | 4.000 | 4.000 | so07 (workload run) |
| Dropped samples and pulses | 0 | 0 and 0 | so07 (workload run) |
| Coverage | 90% of lines and branches | partition 100% and 99.7%, top 99.2% and 98.3% | so05, so07 |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 29 and 16 (its own bench), top 27 and 18 | so05, so07 |
| DRC, LVS, antennas | clean | clean at both levels; the strict antenna deck finds nothing over 200 | so05, so07 |
| Static IR drop | 3% per rail, 1.5% at each level | VDD: partition 0.144%, top 0.116%, sum 0.260%; VSS: 0.088%, 0.155%, sum 0.244% | so05, so07 |
| ECO: released cells moved | 0 | 0 (none removed or resized) | so07 |
| ECO: cells added | at most 2 x N, N = 330 (the new logic mapped alone) | 369, and 21 antenna diodes | so07, e01 |

The partition's five surviving mutants and the argument for each are in the specification (Verification), with its known weaknesses. Release 1.0's top VSS drop of 0.402% came from a Metal1 rail beside the upper descriptor SRAM that had no via stack along the SRAM; the ECO joins it to the next rail in metal and vias, which brings it to 0.155% (run ir01).

## Release 1.4

| Item | Value |
|---|---|
| Version | 1.4, 2026-12-29: repair of release 1.3, not yet signed off |
| Change | Release 1.3 with its defects repaired, laid out again as `ppm_channel_133fix` and `cygnus_ppm_133fix` with release 1.3's clocks, SRAMs, outline, ports, pins, pin order and partition pins. (1) A reset of one domain alone no longer clears the other side's compared handshake registers; it reaches them as synchronized data ahead of the toggle it clears, so it cannot start an access or answer a waiting transfer between edges. (2) `rst_n` no longer changes the answer word or its error flag, which have no reset and load only as an access ends: the `clk` side's request flag that starts an access is 0 while an answer waits, and `rst_n` clears every register that it reads to a value that holds the access off. The `pclk` side refuses an answer that `rst_n` may have spoiled or made up on `clk_up`, one register behind the `clk` reset's synchronizer, so a read that meets `rst_n` ends with `apb_pslverr` or with its whole answer. `presetn` no longer reloads the held request word: the bridge's idle state is a register that `presetn` clears, and a transfer is forwarded only while `clk_up` is 1 (specification, *Clocks, modes and resets*). (3) A transfer takes 6 `pclk` cycles for a top register or a refused access and 8 for a channel word or `CLEAR` at `clk` 8.333 and 7.5 ns: the access runs in the cycle in which it is accepted, and the `pclk` side holds a channel word's answer to the fifth edge (specification, *APB bridge*). (4) The pulse age is 48 bits, its upper 23 bits on `pulse_data[22:0]` in the cycle before `pulse_valid`, so every descriptor carries its first sample's stamp for a pulse of any length (interface note, *Time stamps*). (5) The top's scan stage takes the partition's chain lengths from the partition being assembled, so the five `clk` chains hold 1,838 and 1,837 registers, and the floorplan and scan check fails on chains more than one register apart. The sources are `grade133fix/rtl.patch` on release 1.3's (`make repair-diff`); the flow's own stages for the release are in `flow/scripts_133fix` |
| Changes at the ports against release 1.3 | A transfer pending when `rst_n` is asserted in the cycle before the one in which `apb_pready` is 1 ends with its whole answer instead of `apb_pslverr` (interface note, *Requests that meet*); at `clk` 7.5 ns a channel word or `CLEAR` no longer ends in 7 cycles (interface note, *Registers*); after `presetn` the bridge takes its first transfer a `pclk` edge later; the `pclk` scan chain holds 97 registers, not 92 |
| Design commit | 1522dbd, whose design files are the patch, `constraints/*_133fix_*.sdc`, `flow/*_133fix`, `flow/scripts_133fix`, `designs/*_133fix.json` and `signoff/*_133fix.toml` with the locked limits of their names; so19 was built from them in the project's folder, and a build of them in an empty folder from a clean clone gave byte-identical final netlists and DEF at both levels |
| Verdicts | Development build so19: `ppm_channel_133fix` SIGNOFF PASS (the partition is so16's, unchanged); `cygnus_ppm_133fix` SIGNOFF OPEN on mutants alone (22 of 30), with the other 30 checks passing, `clocks`, `frozen`, `goals` and `levels` included; both rows recorded. Own scripts all pass: four-state reset, reset-skew bench (19 cases) and long-pulse bench, scan shift through every chain, floorplan and scan check of both levels, flat timing with every budget line, IR sum, TopMetal2 spacing, the clock-slew check of both levels and the strict antenna deck on the top. The mutants row stands in `signoff/pending` |
| Open items | See *Open items of release 1.4* below |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Reset of one domain alone | no access and no answer from the other domain's reset (interface note, *Resets*) | reset-skew bench: none in four cases with the compared registers cleared 100 ps apart; release 1.3: two accesses with no transfer and two reads ending without `apb_pslverr` | rs01 |
| `presetn` as the `clk` side takes a request | a write may or may not take effect (interface note, *Requests that meet*), and none that no transfer addressed | reset-skew bench, `presetn` 50 ps before the `pclk` edge after a write starts, the bus already holding another write and `apb_psel` falling 100 ps later or at once, three clock phases: the other register keeps its value in all six; on the sources of 4fe0524 one phase writes it | rs03 |
| Read that meets `rst_n` as its answer is taken | `apb_pslverr`, or the whole answer | reset-skew bench, `rst_n` 50 ps before the edge that takes a read of `GATE_WIDTH`, the word's or the error flag's change 100 ps late or neither: the whole word in all three cases; on the sources of 8665f57: the word 0 and no error when the flag is late | rs02 |
| Read whose answer waits as `rst_n` falls | `apb_pslverr`, or the whole answer | reset-skew bench, `rst_n` 50 ps before a `clk` edge in the last `pclk` cycle before the answer is taken, the clears of `request_settled` and `pclk_live` (and of the synchronizer's output) 100 ps late or none, `GATE_WIDTH` and a channel word: the whole word in all six cases; on the sources of 4fe0524: the status word and no error in four | rs03 |
| APB transfer length | 6 `pclk` cycles for a top register or a refused access, 8 for a channel word or `CLEAR` (interface note, *Registers*) | top bench's `lengths` run at `clk` 8.333 and 7.5 ns, `pclk` 19.9 and 20.1 ns: 1,134 transfers of 6 and 240 of 8, none other; on the sources of 8665f57: 7 and 9 at 8.333 ns; releases 1.2 and 1.3: three channel transfers of 7 at 7.5 ns | ln01 |
| Time stamp of a long pulse | the first sample's stamp, for any pulse length | 2^25 + 6,000-cycle pulse in all four channels: stamps equal the first trigger's; release 1.3: 2^25 cycles late | lg01 |
| Scan chains | balanced top chains | `clk` chains of 1,838 x 4 and 1,837 (release 1.3: 1,742 x 4 and 1,774), `pclk` chain 97, shift simulated through every chain | sc01, so19 |
| Clock, setup | 133.3 MHz (7.5 ns) at slow_1p08V_125C, 5% OCV, 250 ps | partition +0.025 ns (`u_db`, after the ECO stage; so14: -0.403), top +0.303 ns at sign-off (recovery in shift; setup in func +0.324 ns); flat +0.025 ns, inside the partitions | so19, x01 |
| Hold | met at slow and fast | partition +0.034 ns and top +0.033 ns at fast (`sample_data[27]` to `u_sample_path.lanes_q[25]`) at sign-off; flat +0.034 ns at fast | so19 |
| Partition budget at each instance | inputs by 45%, outputs by 35% | met at all pins of the four instances in both modes; latest input 40.8% (`scan_in[0]` of `u_channel0`), latest output 33.6% (`cfg_rdata[17]` of `u_channel2`) | so19 (flat) |
| Power in the workload | partition at most 11.99 mW, top with partitions at most 57.2 mW | partition 8.55 mW (release 1.3: 8.134), top with partitions 40.47 mW (38.09) | so19 |
| Clock-path slew | 0.165 ns at slow and fast, 0.150 ns at typical | top worst 0.161 ns at slow (`u_gate_gen.u_slots_gate.u_cell/CLK`); partition 0.164 ns at slow (so15: 0.175 ns, failing, at the ECO's repeater) | so19, x02 |
| Port skew | registers on port paths within 0.5 ns (`clk`) and 0.6 ns (`pclk`) of their mean | `clk` 0.326 ns (`u_desc_fifo.desc_valid`), `pclk` 0.186 ns (`u_apb_bridge.edges[1]`) | so19 |
| Static IR drop | 3% per rail, 1.5% at each level | VDD 0.052% + 0.162% = 0.214%; VSS 0.079% + 0.173% = 0.252% | so19 |
| Trace latency, samples per cycle, drops | 9 cycles, 4.000, 0 | 9 cycles, spread 0; 4.000; 0 and 0 | so19 (workload run) |
| Coverage | 90% of lines and branches | partition 99.7% and 97.8%, top 99.0% and 97.0% | so19 |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 27 and 17, top 22 (fails) and 18 | so19 |
| Partition utilization | 52% +- 1 before the clock tree | 52.8% placed (release 1.3: 52.3%) | so14 |
| DRC, LVS, antennas | clean | clean at both levels by sign-off; the strict antenna deck on the top: none over 220, one net at 212.4 inside `u_channel0` (so15: one at 382; so16: two at 200.7 and 200.2; so18: none at 200) | so19 |

### Open items of release 1.4

- The top's mutants are 22 of 30 against the bar of 26. The draw changed with the receiver: `request_change` inverted in `request_waiting` survives and changes no output, since the request words then load in every cycle but the two in which a request is taken and every access still reads the words that the `pclk` side holds; the other seven survivors are those of so16 to so18. The bench's `reset_test_mode` run catches a request synchronizer stage that keeps its value through a test-mode reset with `clk` stopped, now with a waiting top register read as well as a channel write, since the write's repeated answer can pass unseen at some clock phases. Of the eight survivors, four change no output (queue head bit 65, the lost reset of `end_qualified`, `load_age_upper` with the queue taken as idle, `request_waiting`; a k-induction proof of two of them ran outside the project's checks) and four need 4 million to 2^40 cycles (specification, *Repair of release 1.3*, *Top mutants*).
- Of the partition's 70 signal inputs other than the clock, 36 have their pin diode joined to the pin only through Metal5 and 27 through Metal4, since the diodes are placed after the clock tree, when the rows at the pin cluster are full, and land 55 to 145 um away. A top wire that enters such a pin with about 100 um or more of Metal4 and no diode of the top's below Metal5 leaves the input gate unprotected at the Metal4 step of the strict deck, as in so15; the strict deck finds none over 220 on so19's top, and one net at 212.4 inside `u_channel0` that was not traced. Seating the diodes at the pins before global placement needs a new layout run of the partition (x02).
- Thin margins: the partition's setup slack is +0.025 ns, reached by clocking six registers of the dB converter two or three `buf_2` stages later in the ECO stage (x01), and its hold at fast is +0.034 ns at one of those registers' scan inputs. The clock-slew checks pass by 1 ps in the partition (0.164 ns at `clkbuf_far_05940/A`) and by 4 ps at the top (0.161 ns, so19), where the ECO stage leaves a clock driver alone below 0.163 ns, since sizing one in the channel routed its input net again and longer (so18). The top's hold at fast is +0.033 ns (so19).
- `clk_up` is a one-register synchronizer of the `clk` reset on `pclk`, chosen so that the refusal of a spoiled answer comes a `pclk` edge before the answer can be taken without lengthening a transfer; it relies on a whole `pclk` cycle of settling time rather than a second register (specification, *Clocks, modes and resets*).
- No clear of `rst_n` loads the answer word while it waits for the `pclk` side only while the clears of the receiver's registers land within a `clk` period of each other; the reset-skew bench holds them 100 ps apart and no more (specification, *Clocks, modes and resets*; rs03).
- `make signoff` now fails the floorplan and scan check on the tops of releases 1.2 and 1.3, whose chains are unbalanced; their files stay as released.
- `signoff run --release` was not run: it fails on any open item, here the top's mutants row. The hand-off views are built from so19 (`runs/handoff_manifest_1.4.rst`); their LEFs were not compared with release 1.3's views in this build. As in release 1.3: the top's flow reads four scan joints short of hold on the partition's budget views (-0.098 ns in so19's route stage), which sign-off and flat timing pass; metal density, SRAM internals and IR drop from real bumps are not checked by sign-off.
- No script or patch of an earlier ECO or metal change is left unused by the new layout: releases 1.1 to 1.3 still build with their own, and release 1.4's top is laid out again from its synthesis.

## Release 1.3

| Item | Value |
|---|---|
| Version | 1.3, 2026-12-27: release 1.2 at lower power |
| Change | Release 1.2's function, SRAMs, clocks, budgets, outlines, ports, pins, pin order and port latencies, laid out again as `ppm_channel_133lp` and `cygnus_ppm_133lp`. Every clock tree is sized to its load after it is built (release 1.2's were `buf_16` throughout), with each SRAM clock's offset taken against the earliest register that captures its read data and fed through two `buf_8` stages along the route. Eight clock gates put 282 registers whose enables are low in most cycles behind a gate, and the single-port SRAMs read-enable only on a read (`grade133lp/rtl.patch`, read with `make lowpower-diff` against release 1.2's sources). The SDCs hold every clock-tree pin to a slew bound of 0.165 ns at slow, checked by `scripts/check_clock_slew.sh` |
| Design commit | 293023e: release 1.3's patch (`grade133lp/`), constraints (`constraints/*_133lp_*.sdc`), flow settings and stages (`flow/ppm_channel_133lp`, `flow/cygnus_ppm_133lp`, `flow/scripts_133lp`), design descriptions and sign-off configurations with the locked limits of their names. so11 was built from these files in the project's folder, so12 from a clean checkout of them |
| Verdicts | `make signoff` from a clean checkout of f69fc7d, whose design files are 293023e's (so12): `ppm_channel_133lp` SIGNOFF PASS; `cygnus_ppm_133lp` SIGNOFF PASS with `frozen` (ports, pins, pin order, outline against the committed outline of release 1.1's top), `equiv` against release 1.3's synthesis and `levels`; every own script passes on the release 1.3 top, the clock-slew check on both levels. The final netlists and DEF equal so11's, and every sign-off figure too; in the same run the five levels of releases 1.0 to 1.2 rebuilt byte-identical to so09 and gave SIGNOFF PASS with every own script passing. `signoff run --release` on both release 1.3 levels: SIGNOFF PASS, the same figures (so13). Release 1.3's hand-off views from so12 equal so11's in every LEF, netlist, Liberty and SDC, and in the GDS and SPEF but for their dates |
| Open items | See *Open items of release 1.3* below |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power in the workload, partition | at most 11.99 mW (release 1.2: 13.33) | 8.134 mW (-39.0%) | so11, so12 |
| Power in the workload, top with partitions | at most 57.2 mW (release 1.2: 63.60) | 38.09 mW (-40.1%); the top's own cells 5.56 mW against 10.27 | so11, so12 |
| Clock network power | (release 1.2: partition 6.57, top's own 6.54 mW) | partition 2.25 mW, top's own 3.00 mW | pw01, so11, so12 |
| Clock, setup | 133.3 MHz (7.5 ns) at slow_1p08V_125C, 5% OCV, 250 ps | partition +0.189 ns, top +0.347 ns at sign-off; flat across both levels +0.189 ns | so11, so12 |
| Hold | met at slow and fast | partition +0.058 ns, top +0.042 ns at sign-off; flat +0.042 ns at fast | so11, so12 |
| Clock-path slew | 0.165 ns at slow and fast, 0.150 ns at typical, every clock-tree pin | worst 0.156 ns (partition) and 0.153 ns (top) at slow; sign-off's clock-pin slew at typical 94.5 and 95.6 ps | so11, so12 |
| Partition budget at each instance | inputs by 45%, outputs by 35% | met at all pins of the four instances in both modes; latest input 38.9% (`scan_in[0]` of `u_channel0`), latest output 30.7% | so11, so12 (flat) |
| SRAM clock offsets | E of 0.50, 0.80 and 0.30 ns at slow against the capture registers | partition 0.64 to 0.93 ns (2P ports), 1.26 ns (256x32); top 0.35 and 0.45 ns (clock-tree stage) | so11, so12 |
| Static IR drop | 3% per rail, 1.5% at each level | VDD 0.045% + 0.130% = 0.175%; VSS 0.065% + 0.138% = 0.203% | so11, so12 |
| Trace latency, samples per cycle, drops | 9 cycles, 4.000, 0 | 9 cycles, spread 0; 4.000; 0 and 0 | so11, so12 (workload run) |
| Coverage | 90% of lines and branches | partition 100% and 98.1%, top 99.2% and 96.7% | so11, so12 |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 28 and 17, top 26 and 18 | so11, so12 |
| DRC, LVS, antennas | clean | clean at both levels; the strict antenna deck: no net at or over 200 | so11, so12 |

### Open items of release 1.3

- Power recovery by sizing down cells with setup slack is off at both levels: it sized 238 and 209 partition cells down in two trial builds, and then stopped the ECO's repair twice with RSZ-0074 and crashed once when run ahead of the incremental route (specification, *Power recovery*). Measured apart on the released partition without rerouting (dp01), it sizes 207 cells down for 0.025 mW (0.3%) and halves the setup slack (+0.189 to +0.094 ns), so it is not worth turning on; the top's own datapath was not tried (its combinational cells draw 0.12 mW).
- The descriptor FIFO's pointers and occupancy and `time_now[47:24]` also load in a small share of the cycles and stay ungated (specification, *Power recovery*).
- Sign-off's power run takes the SRAM enables as independent, so it shows more saving from the read-enable change than the kit's figures give (about 0.24 against 0.04 mW for each pulse-histogram SRAM).
- As in release 1.2: the top's mutants are at the bar (26 of 30) with the bench locked; the top's flow reads the four scan joints about 0.12 ns short of hold on the partition's budget views, which sign-off and flat timing pass; the mirroring pass is a measured repeat, not a proof; metal density, the inside of the SRAMs and IR drop from real bumps are not checked by sign-off.

## Release 1.2

| Item | Value |
|---|---|
| Version | 1.2, 2026-12-26: the 133 MHz speed grade (`clk` at 7.5 ns in `func`) of release 1.1 |
| Change | Release 1.1's function, SRAMs, outlines, ports, pins and pin order, laid out again at 7.5 ns. Every port latency is release 1.1's. The partition's CCDF update adds the in-flight counts to the registered SRAM word instead of forwarding them through a register loop, and the pulse-histogram write data comes from a register (`grade133/rtl.patch`, read with `make grade-diff` against release 1.1's sources). Each SRAM clock pin is clocked early by an offset per macro type (0.50, 0.80 and 0.30 ns at slow). The top's grid reaches the upper descriptor SRAM's halo, so no Metal4 power link is needed |
| Design commit | 248f683: the grade's patch, constraints (`constraints/*_133_*.sdc`), flow settings and stages (`flow/ppm_channel_133`, `flow/cygnus_ppm_133`, `flow/scripts_133`), design descriptions, sign-off configurations with the locked limits of their names, and release 1.1's outline (`grade133/`). It differs from ac72f6d, which so133 signed off, only by the grade's placement stage, which runs its mirroring pass in a session of its own so that the grade top rebuilds exactly (pl133) |
| Verdicts | `make signoff` from a clean checkout of 248f683 (so09): `ppm_channel_133` SIGNOFF PASS, `cygnus_ppm_133` SIGNOFF PASS with `frozen` (ports, pins, pin order, outline against release 1.1's top) and `equiv` against release 1.1's synthesis, every own script passing on the grade top; in the same run `ppm_channel` and `cygnus_ppm` of release 1.0 and `cygnus_ppm_eco` of release 1.1 SIGNOFF PASS, with every own script passing on both of their tops. The final netlists and DEF of all five levels equal those of the clean-checkout run so133d of 8484101. so133 passed too, on a grade top that the release no longer rebuilds (pl133). `signoff run --release` on so09's build: SIGNOFF PASS at all five levels, the same figures (so10) |
| Open items | See *Open items of release 1.2* below |

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup | 133.3 MHz (7.5 ns) at slow_1p08V_125C, 5% OCV, 250 ps | partition +0.084 ns, top +0.100 ns at sign-off; flat across both levels +0.084 ns | so09 |
| Hold | met at slow and fast | partition +0.062 ns, top +0.050 ns at sign-off; flat +0.050 ns at fast | so09 |
| Partition budget at each instance | inputs by 45% (3.375 ns), outputs by 35% (2.625 ns) | met at all 792 pins of the four instances in both modes; latest input 38.3% (`scan_in[0]` of `u_channel1`), latest output 33.9% | so09 (flat) |
| SRAM clock offsets | E of 0.50, 0.80 and 0.30 ns at slow | partition 0.406 to 0.465 ns (2P ports), 0.748 ns (256x32); top 0.239 and 0.282 ns | r133, so09 (clock-tree stage) |
| Delay cells in the partition | (release 1.0: 217) | 47 (149 with E = 0) | p133, r133 |
| Power in the workload | release 1.1: 59.6 mW at 8.333 ns | 63.60 mW (+6.7%) at 7.5 ns (partition 13.33 mW, against 12.68) | so09 |
| Static IR drop | 3% per rail, 1.5% at each level | VDD: partition 0.090%, top 0.139%, sum 0.228%; VSS: 0.090%, 0.161%, sum 0.250% | so09 |
| Trace latency, samples per cycle, drops | 9 cycles (release 1.1), 4.000, 0 | 9 cycles, spread 0; 4.000; 0 and 0 | so09 (workload run) |
| Coverage | 90% of lines and branches | partition 100% and 99.0%, top 99.2% and 97.9% | so09 |
| Mutants caught | 26 of 30, and 14 of 20 in control | partition 28 and 17, top 26 and 18 | so09 |
| DRC, LVS, antennas | clean | clean at both levels; the strict antenna deck: no net at or over 200 (so133's top had one at 200.6) | so09 |

### Open items of release 1.2

- The top's mutants are at the bar (26 of 30). Of the partition's two surviving mutants in all logic, both are in the grade's new prefix trees, which act only on carries into count bits that the bench's counts in those bins never reach, and its three in control logic are the histogram clear's address bit, the CCDF readout's read request and a FIR register without reset. The top's survivors are in the fit queue (two), the histogram write word (bit 18), and the resets of a pulse-detect flag, a FIR flag and a synchronizer stage. The bench is locked, so none got a better test here.
- The grade top is timed by its flow against the partition's budget views, which show four scan chain joints at about -0.1 ns of hold at fast (-0.105 ns in so09's build); sign-off and flat timing, on the partition's own views, pass them (t133, so09).
- The placement stage's mirroring pass left one register's orientation to chance when run in the placement session (pl133). The grade's stage now runs it alone on the saved database, where it gave the same result 13 times of 13; that is a measured repeat, not a proof. Released levels keep the released stage: their rebuilds in so06, so08, so133d and so09 were exact, but the same tie is not proven absent there.
- Not checked by sign-off, as in release 1.1: metal density, the inside of the SRAMs in DRC and LVS, IR drop with the supplies ideal at the straps.

## Release 1.1

| Item | Value |
|---|---|
| Version | 1.1, 2026-12-26 |
| Change | `TRIG_HOLDOFF` (0x0028, RW, bits 23:0): triggers are ignored for max(D + W, H, 1) slots after an accepted one. Gate timing is as in release 1.0, and H of 0 or 1 gives release 1.0's behaviour but for the register |
| Design commit | 13d88a9: the patch `eco/holdoff.patch`, the ECO stages in `eco/`, `signoff/cygnus_ppm_eco.toml` and `designs/cygnus_ppm_eco.json`, on release 1.0's locked RTL, model, bench, constraints and flow |
| Verdicts | `ppm_channel` SIGNOFF PASS, `cygnus_ppm` (release 1.0) SIGNOFF PASS, `cygnus_ppm_eco` SIGNOFF PASS with `frozen` and the ECO's goals met, every own script passing on both tops: in so07 (built databases) and in so08, `make signoff` from a clean checkout of 13d88a9 in 154 minutes, which rebuilt byte-identical final netlists and DEF and compared the lock and the recorded figures |
| Also in this release | antenna areas on every signal pin of both hand-off LEFs, read by the ECO's antenna check at the top; the top's unfed VSS rail repaired (ir01); the partition's hold padding on the pulse-histogram increment written down as a weakness (h01) |
| Open items | none in `signoff/pending`. Not checked by sign-off: metal density, the inside of the SRAMs in DRC and LVS, IR drop with the supplies ideal at the straps. The partition's CCDF bit-23 carry mutant survives. The literal case of design review E2 runs on the model only (e01). The holdoff gate is now the top's worst setup path, at +0.382 ns (e01). No hand-off view is committed |

## Release 1.0

| Item | Value |
|---|---|
| Version | 1.0, 2026-12-26 |
| Design commit | 2e7bfaf: RTL, constraints, flow, sign-off configuration and locked limits. Later commits change documents, run records, the hand-off scripts and the pending list (two rows of own checks removed, since both checks pass) |
| Verdicts | `ppm_channel` SIGNOFF PASS, `cygnus_ppm` SIGNOFF PASS, every own script passing, in so05 (built databases) and in so06, `make signoff` from a clean checkout of 2e7bfaf, which rebuilt byte-identical final netlists and DEF and gave the same figures |
| Open items | none in `signoff/pending`. Not checked by sign-off: metal density, the inside of the SRAMs in DRC and LVS, IR drop with the supplies ideal at the straps. Weaknesses: the top's VSS drop rose to 0.402% (analysed and repaired in release 1.1, run ir01); the partition's CCDF bit-23 carry mutant survives. No hand-off view is committed |

`make` still rebuilds release 1.0's databases exactly: the release 1.1 work adds rules beside the released ones and changes none of the files they read.

## RTL freeze

The RTL is frozen since the channel's register readout was built in three registered steps (run p04). From there on, every RTL change needs a reason from a report, a review or a failing test, written in its commit and in `runs/`. The partition outline was fixed from the frozen synthesis at 52% utilization and the die derived from it; the specification gives the derivation (Floorplan, Outline at RTL freeze). Since release 1.0 the RTL, model, bench, constraints and flow stay as released; a change comes as an ECO, with its RTL, model and bench changes in a patch in `eco/` that the build applies to a copy under `build/`.

## Building and testing

The tools must be on `PATH`: OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, SymbiYosys with Yices and Z3, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off and which this repository neither contains nor replaces. The IHP SG13G2 kit must be under `PDK_ROOT`. Only a run of `signoff` that ends in SIGNOFF PASS at every level signs the design off.

- The test command is `scripts/test.sh`. It runs the testbenches, line and branch coverage (90% each) and the mutants through `signoff` on both levels and on the release 1.1 configuration (after `make eco-src` applies the patch to a copy), the four-state reset check, the fit-queue occupancy proof (`formal/run.sh`), the partition's flow through global placement with its gates, the early constraint checks of both levels and of the ECO top (on the patched RTL's synthesis) and the floorplan check. For release 1.2 it adds the grade's lock, design and bench checks at both levels, the grade partition's flow through global placement at 7.5 ns with its gates and floorplan check, and the early checks of both grade levels; the grade's coverage and mutants run in sign-off only, so that the command stays near 20 minutes. Release 1.1's steps took 14 minutes from a clean clone with an empty HOME. With the grade's steps, `.ci/run` in a clean clone of the release 1.2 records with an empty HOME and `CI_JOBS=4`, on a machine shared with two sign-off runs, passed all 23 steps in 28 minutes, 4.5 of them for the grade's; with the grade's split placement stage (ee1a09a), again 23 of 23, in 30 minutes beside two sign-off runs; on 9657ed3 with the default of 8 jobs, alone on the machine, 23 of 23 in 24 minutes; on d56b63d, the same way, 23 of 23 in 21 minutes; and on 0c6b6cf, the same way, 23 of 23 in 24 minutes. `.ci/run` installs what is missing and calls it.
- `make all` takes both levels to GDS under `build/`, through the ECO stage (`make eco-ppm_channel`, `make eco-cygnus_ppm`), which reads sign-off's extraction of the routed database and repairs only what it shows. `make place-ppm_channel` and `make place-cygnus_ppm` stop after placement.
- `make eco` builds release 1.1's top from release 1.0's final database into `build/cygnus_ppm_eco`: the patched sources and their synthesis, the new logic mapped alone (`eco/synth_logic.tcl`), the patch stage (`eco/eco_patch.tcl`), sign-off's extraction and the repair of what it shows (`eco/eco_repair.tcl`), and the flow's own final stage and stream. It took 15 minutes on 4 threads (e01).
- `make signoff` builds both levels and the ECO to GDS and runs `signoff` on the partition, the release 1.0 top and the ECO top, then the project's own scripts on both tops: the four-state reset check, the scan shift through every chain, flat timing across both levels, the cross-level IR sum, the floorplan check, the TopMetal2 spacing check and the kit's antenna deck read strictly (`scripts/antenna_strict.sh`, built at run time from the installed deck). It runs outside CI. From built databases it took 75 minutes on 4 threads in so05 for release 1.0: about 15 and 31 minutes for the two sign-off runs and 23 for the own scripts, of which 13 for the strict antenna deck. The ECO top adds a 23-minute sign-off run and about 20 minutes of own scripts (so07). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` judges the release bars (so10 ran those on so09's build), and `FLAT_EXCERPTS=DIR` writes the flat timing excerpts.
- Release 1.2: `make grade` builds the grade's two levels under `build/ppm_channel_133` and `build/cygnus_ppm_133` from the released sources with the holdoff patch and `grade133/rtl.patch` applied to a copy (`make grade-diff` prints the grade's RTL changes against release 1.1's sources), and the synthesis of release 1.1's patched RTL that the grade top's `equiv` reads. `make signoff` runs release 1.1's chain (release 1.0's levels and the ECO top) and the grade's chain side by side, two jobs of `THREADS` threads each; `make signoff RELEASE=1.1` or `RELEASE=1.2` runs one of them. The grade's chain signs off both grade levels and runs every own script on the grade top with the grade's settings and SDC.
- Release 1.3: `make lowpower` builds its two levels under `build/ppm_channel_133lp` and `build/cygnus_ppm_133lp` from release 1.2's sources with `grade133lp/rtl.patch` applied to a copy (`make lowpower-diff` prints the changes against release 1.2's sources). `make signoff` now runs the three chains side by side, `make signoff RELEASE=1.3` the new one alone. Release 1.3's chain signs off both levels and runs every own script on its top, and `scripts/check_clock_slew.sh` on both levels. The test command runs release 1.2's and release 1.3's steps in a group of their own beside the released levels' (`CI_GRADE_JOBS` threads, 4 by default); on 7293a25, with `CI_JOBS=6` and `CI_GRADE_JOBS=3` on a machine shared with a flow run, `.ci/run` passed 32 of 32 in 19 minutes from a clean clone with an empty HOME. On 58f5f7d, with the defaults, beside a hand-off run, it passed 32 of 32 in 17 minutes. On 796f692 and ce83e76, with the defaults, it passed 32 of 32 in 16 and 14 minutes.
- Release 1.4: `make repair` builds its two levels under `build/ppm_channel_133fix` and `build/cygnus_ppm_133fix` from release 1.3's sources with `grade133fix/rtl.patch` applied to a copy (`make repair-diff` prints the changes against release 1.3's sources). `make signoff` runs the four chains side by side, `make signoff RELEASE=1.4` the new one alone; it signs off both levels and runs every own script on its top, the clock-slew check on both levels, and the repair's two own tests (`scripts/reset_skew.sh`, `scripts/long_pulse.sh`); the transfer lengths are held by the top bench's `lengths` run, which sign-off runs with the others. The test command runs the repair's lock, design and bench checks, both tests on release 1.4 and, where each must show its fault, on release 1.3 (`SKEW_EXPECT=fault`, `LONG_PULSE_EXPECT=fault`), in a group of their own (`CI_REPAIR_JOBS` threads, 3 by default), and the repaired partition's flow through placement with the early checks in the grades' group. From clean clones with an empty HOME, beside flow runs, `.ci/run` passed 45 of 45 on 2563f22 in 18 minutes (`CI_JOBS=6`, `CI_GRADE_JOBS=3`, `CI_REPAIR_JOBS=2`), on a1f4156 in 23 minutes (4, 2 and 2), on 348dc6b, which adds the bench's `reset_test_mode` run, in 31 minutes (3, 2 and 2) beside a top build and a sign-off run, on 6bd8011 in 16 minutes (6, 3 and 3), on 2fc04d0, which holds release 1.4's flow as built for so16, in 21 minutes (4, 2 and 2) beside a clean-checkout release run and the hand-off build, on f048f62, which holds the mended handshake and the bench's `lengths` run, in 19 minutes (4, 2 and 2) beside a clean-checkout release run and the hand-off build, and on 1522dbd, which holds the answer word's and the held request word's mends and the reset-skew bench's 19 cases, in 22 minutes (4, 2 and 2) beside a sign-off run and a clean-folder build.
- `make handoff` writes the views of both levels for integration into `build/handoff` (release 1.1) and `build/handoff_1.2` (the grade; `make handoff-1.2` alone), `build/handoff_1.3` (`make handoff-1.3`) and `build/handoff_1.4` (`make handoff-1.4`) (see *Cygnus-PPM integration notes*), and `make pin-plan` writes the pin plan again from the final databases.

## Hand-off

`make handoff` builds release 1.1's views from the final databases into `build/handoff`: the ECO top and the partition as released (`HANDOFF_RELEASE=1.0` takes release 1.0's top instead). The views are GDS, LEF with the antenna gate and diffusion areas of every signal pin, Liberty at slow, typical and fast (each written with its corner alone loaded), the netlist with and without physical cells, sign-off's SPEF at each corner and the SDC of each mode as the timer holds it. `runs/handoff_manifest.rst` lists the views of so07 with their sizes and checksums, and `runs/handoff_manifest_1.0.rst` those of release 1.0 (so05). Release 1.2's views are built by `make handoff-1.2` into `build/handoff_1.2` from the grade's final databases and sign-off's extraction, and `runs/handoff_manifest_1.2.rst` lists those of so09. Release 1.3's are built by `make handoff-1.3` into `build/handoff_1.3`, and `runs/handoff_manifest_1.3.rst` lists those of so11. Release 1.4's are built by `make handoff-1.4` into `build/handoff_1.4`, and `runs/handoff_manifest_1.4.rst` lists those of so19; its fast partition view reads its own corner's clock-to-output (`cfg_ack` at the smallest input slew: 1.06 ns fast, 1.65 ns typical, 2.69 ns slow). The grade top's LEF equals release 1.1's but for its antenna lines: the same size, pins, pin shapes and obstructions, so the chip takes only the new timing views and antenna values. No view is committed, so sign-off's `rebuilt` check has nothing to compare. The integration notes (*Cygnus-PPM integration notes*) give the clocks, resets, port timing, scan chains, power joins, layers, antenna handling and SRAM tie-offs, and what sign-off did not check (metal density, the inside of the SRAMs in DRC and LVS, IR drop with ideal supplies at the straps).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; SRAMs, clock gates and synchronizers behind `ppm_sram_*`, `ppm_clock_gate`, `ppm_sync` and `ppm_reset_sync` |
| `model/`, `tb/` | Reference model and the self-checking testbenches of the partition and the top; four-state reset check |
| `formal/` | Proof of the fit queue's occupancy bound |
| `eco/` | Release 1.1: the patch to the released RTL, model and bench, the new logic against the released netlist, and the ECO stages |
| `grade133/` | Release 1.2: the grade's RTL patch on release 1.1's sources, and release 1.1's outline and pins (generated by `scripts/outline_def.tcl`) |
| `grade133lp/` | Release 1.3: the clock gates and SRAM read enables, a patch on release 1.2's sources |
| `grade133fix/` | Release 1.4: the repair's RTL, bench and test changes, a patch on release 1.3's sources |
| `constraints/` | SDC by level and mode, and the partition budget file |
| `flow/`, `Makefile` | ORFS synthesis settings and the project's own Tcl stages after synthesis; the grade's settings in `flow/*_133/` and its own stages in `flow/scripts_133/`, release 1.3's in `flow/*_133lp/` and `flow/scripts_133lp/`, release 1.4's in `flow/*_133fix/` and `flow/scripts_133fix/` |
| `signoff/`, `designs/` | Sign-off configuration and design description of each level and of the ECO top, the specification's limits, and the open items |
| `scripts/` | The project's own checks of what the sign-off does not measure |
| `doc/` | Specification, interface, design review, integration notes, pin plan |
| `runs/` | Run table and run records |
