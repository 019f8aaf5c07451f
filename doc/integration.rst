Cygnus-PPM integration notes
============================

Cygnus-PPM is delivered as one hard block, the top level ``cygnus_ppm``, 2,319.36 x 2,782.08 um in IHP SG13G2. It holds four instances of the hardened channel partition ``ppm_channel`` (``u_channel0`` to ``u_channel3``, 1,134.72 x 1,069.74 um each) and its own logic and descriptor SRAMs in the band between the partition rows and in a strip of 16 rows (60.48 um) above the north partitions. Chip integration places the top as a macro and joins its signal pins on the die edges and its supply straps on TopMetal2. These notes give what the chip needs to know at that boundary. What the ports do is specified in *Cygnus-PPM interface*, and every pin position is listed in *Cygnus-PPM pin plan*.

Figures marked so05 come from the sign-off run of that name, on the partition of run p08 and the top of run t07. Both levels gave SIGNOFF PASS in so05. The pin positions are read from the same databases.

Release 1.1 adds the trigger holdoff register ``TRIG_HOLDOFF`` as a functional ECO on that top (run e01), which gave SIGNOFF PASS in so07 under the ECO's own configuration. The ECO keeps the ports, pin shapes and order, outline, every released cell's place and the clock tree as released, and the partition is release 1.0's. Figures marked so07 are release 1.1's top; where this note gives only an so05 figure, that figure is release 1.0's and was not written again for release 1.1, although flat timing, sign-off and every own check ran on the ECO top.

Clocks, resets and modes
------------------------

The design has two clocks and two modes. In ``func``, ``clk`` runs at 120 MHz and ``pclk`` at 50 MHz, asynchronous to each other. In ``shift``, the tester drives its 25 MHz shift clock on both clock pins, and ``scan_en`` and ``test_mode`` are held high.

.. list-table::
   :header-rows: 1

   * - Pin
     - func
     - shift
     - Notes
   * - ``clk``
     - 8.333 ns clock
     - 40 ns shift clock
     - One tree from the pin at the channel mouth to the top's registers and the four partitions' ``clk`` pins
   * - ``pclk``
     - 20 ns clock, asynchronous to ``clk``
     - 40 ns shift clock
     - APB half of the bridge and scan chain 5 only
   * - ``rst_n``
     - asserted asynchronously, released through a two-flop synchronizer on ``clk``
     - held high while shifting
     - Low for at least 4 ``pclk`` cycles (80 ns)
   * - ``presetn``
     - asserted asynchronously, released through a two-flop synchronizer on ``pclk``
     - held high while shifting
     - Low for at least 4 ``pclk`` cycles
   * - ``scan_en``
     - 0
     - 1
     - Every scan flop takes its scan input and every clock gate is open. Each ``scan_out`` is gated by it and reads 0 in ``func``
   * - ``test_mode``
     - 0
     - 1
     - Each reset pin reaches every register of its domain directly, past the synchronizers and the partitions' reset stage

The chip's clock must reach the top's ``clk`` and ``pclk`` pins as clean edges, and the neighbours that exchange data with the top must be clocked at the top's mean register arrival, because the port budgets count from it (see *Port timing*). The trees inside the top are built and propagated, with these mean insertion delays from the pin to the registers (so05):

.. list-table::
   :header-rows: 1

   * - Clock
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk``, top registers
     - 2.521 ns
     - 1.599 ns
     - 1.085 ns
   * - ``pclk``, top registers
     - 1.100 ns
     - 0.692 ns
     - 0.460 ns
   * - ``clk`` inside a partition, from its own pin
     - 1.234 ns
     - 0.795 ns
     - 0.548 ns

The top's tree balances the partitions' ``clk`` pins against its own registers, so the partition registers are clocked within -0.003 to +0.163 ns of the top's at slow (so05).

Port timing
-----------

The top was signed off against the constraints below. Every input and output delay counts from the mean clock arrival at the top's registers, so an external register clocked at that time sees exactly the stated budget. Inputs are driven by sg13g2_buf_4 and outputs load 20 fF. Setup uncertainty is 250 ps and hold uncertainty 50 ps, with 5% early and late derates on cells and nets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, max / min (ns)
     - shift, max / min (ns)
   * - ``sample_valid``, ``sample_data``, ``trigger`` (in)
     - ``clk``
     - 3.3 / 0
     - 10 / 0
   * - ``trace_valid``, ``trace_data``, ``desc_valid``, ``desc_data``, ``desc_last`` (out)
     - ``clk``
     - 4.2 / 0
     - 10 / 0
   * - ``desc_ready`` (in)
     - ``clk``
     - 4.2 / 0
     - 10 / 0
   * - APB inputs
     - ``pclk``
     - 9.0 / 0
     - 10 / 0
   * - APB outputs
     - ``pclk``
     - 9.0 / 0
     - 10 / 0
   * - ``scan_in[4:0]``, ``scan_en``, ``test_mode`` (in), ``scan_out[4:0]`` (out)
     - ``clk``
     - 2.08 / 0
     - 10 / 0
   * - ``scan_in[5]`` (in), ``scan_out[5]`` (out)
     - ``pclk``
     - 5.0 / 0
     - 10 / 0
   * - ``rst_n`` (in)
     - ``clk``
     - exception, below
     - 10 / 0
   * - ``presetn`` (in)
     - ``pclk``
     - exception, below
     - 10 / 0

The exceptions are few, and each has its reason in the SDC of its mode:

- ``rst_n`` and ``presetn`` reach only the reset synchronizers in ``func``, bounded by a maximum delay of one ``clk`` period (8.333 ns, clock latency ignored) with no hold check.
- Crossings between ``clk`` and ``pclk`` are bounded by 8.333 ns in ``func`` and 20 ns in ``shift``, with no hold check, since the words that cross are held while a toggle passes a two-flop synchronizer.
- ``scan_en`` and ``test_mode`` are constants in each mode (case analysis).

The partition is timed on its own against a budget at each of its pins, given with its reasons in the partition budget file. Inputs arrive by 45% of the period and outputs must reach the pin by 35%, both counted from the mean clock arrival at the partition's registers, and every hold figure is 0. The top's flow times each instance against budgeted views of the partition, in which every pin's setup, hold and clock-to-output figures are the budget's instead of the netlist's, so the top's repair holds its wires into and out of the partitions to the budget. Flat timing across both levels met setup and hold in both modes at both corners, with 0.261 ns of setup slack at slow and 0.035 ns of hold slack at fast, and every pin of the four instances met both sides of its budget (so05). The latest input was ``scan_in[0]`` of ``u_channel1`` at 41.5% of the period in ``func``.

Scan
----

Full scan at both levels. The top has six chains, and chains 0 to 3 run through the partitions first.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Path
     - Length (so05; so07; so19)
   * - 0 to 3
     - ``clk``
     - ``scan_in[k]``, partition k's chain 0 (840 flops, 848 in release 1.4), its chain 1 (839, 847), 85 top flops near that partition (95 in release 1.1, 143 in release 1.4), ``scan_out[k]``
     - 1,764; 1,774; 1,838
   * - 4
     - ``clk``
     - ``scan_in[4]``, top flops only, ``scan_out[4]``
     - 1,765; 1,774; 1,837
   * - 5
     - ``pclk``
     - ``scan_in[5]``, every ``pclk`` flop, ``scan_out[5]``
     - 92; 92; 97

Partition k is ``u_channelk``. Inside it, ``scan_in[0]`` enters its first chain and ``scan_out[0]`` returns to the top, which wires it straight to ``scan_in[1]`` of the same partition. A full load takes 1,765 shift cycles, 1,774 in release 1.1, whose 49 new registers joined the five ``clk`` chains where each passes nearest, and 1,838 in release 1.4. Releases 1.2 and 1.3 were stitched with release 1.0's partition length, so their chains hold 1,742 (0 to 3) and 1,774 (4) registers. No chain mixes clocks, so no lockup latch is needed, and no chain ends on the first stage of a synchronizer. Chains are stitched by location after placement, so their order follows the layout and is read from the final netlist. The chain lengths were checked by shifting a pattern through every chain in simulation of the final netlists (so05, and so07 for release 1.1). Clock gates are sg13g2_slgcp_1 with the test enable on ``scan_en``.

Power
-----

The top has one supply pair, ``VDD`` and ``VSS``, with no power domains. The SRAMs' ``VDD!`` and ``VDDARRAY!`` both join ``VDD``.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
     - Width, pitch, first centre
   * - Partition
     - Metal1
     - Rails on every row
     - 0.44 um
   * - Partition
     - Metal5
     - Stripes over each SRAM, across its Metal4 supply columns, joined to TopMetal1
     - 1.6 um, each net every 20 um, offset 4 um
   * - Partition
     - TopMetal1
     - Upright straps over the whole partition. They are the partition's supply pins
     - 2.2 um, each net every 50.4 um, ``VSS`` at x = 20.28 um and ``VDD`` at 45.48 um (22 straps each)
   * - Top
     - Metal1
     - Rails on every row
     - 0.44 um
   * - Top
     - TopMetal1
     - Upright straps over the top's own area; over the descriptor SRAMs, straps on their supply columns with via stacks and Metal5 landing pads only
     - 2.2 um, each net every 50.4 um, offset 25.2 um; 2.6 um every 11.24 um over the SRAMs
   * - Top
     - TopMetal2
     - Straps across the whole die, over the partitions too, joined to the partitions' TopMetal1 straps where they cross. They are the top's supply pins
     - 3.6 um, each net every 60.48 um, ``VSS`` at y = 15.12 um and ``VDD`` at 45.36 um (46 straps each)

The chip's grid must join the top at the ends of its TopMetal2 straps, on both the west and the east die edge. TopMetal2 is the kit's last metal, so the straps cannot be reached from above. The static drop of ``VDD`` was 0.144% inside the partition and 0.115% at the top, 0.260% together, and that of ``VSS`` 0.088% and 0.402%, 0.490% together, against the specification's 3% (so05). Release 1.1 joins a Metal1 ``VSS`` rail beside the upper descriptor SRAM, which had no via stack along the SRAM, to the next ``VSS`` rail (run ir01). The top's drop is then 0.116% on ``VDD`` and 0.155% on ``VSS``, 0.260% and 0.244% with the partition's (so07). Note that sign-off takes each supply pin whole as a source, and the top's pins are its straps over their full length, so the drop along a strap from the die edge to the middle of the die is not in that figure. At 0.0145 ohm per square, a 3.6 um strap is about 9.3 ohm from edge to edge. The top draws about 49 mA in the workload (59.3 mW with the partitions, so05), or 1.1 mA per strap of each net, which gives an estimated 1.3 mV (0.10%) more at the middle when both ends are fed, and about four times that when only one is. The chip's own drop up to the strap ends comes on top of these. The straps are 3.6 um wide, so the kit's wide-line spacing rule for TopMetal2 (TM2.bR, 5 um beside a line over 5 um wide for more than 50 um) never applies inside the top. A chip ring wider than 5 um that runs along the west or east edge must keep 5 um from any top strap it runs beside, and meets the strap ends at right angles only.

Layers and blockages
--------------------

Both levels route signals on Metal2 to Metal5, with Metal1 for pin access only. Pins are 0.2 by 0.8 um rectangles on the die edge, on Metal3 and Metal5 on the west and east edges and on Metal2 and Metal4 on the north edge, alternating pin by pin at two-track spacing. The top's LEF obstructs Metal1 to TopMetal2 over the whole die, so the chip routes nothing across the top and reaches it only at the pins.

Inside the top:

- Each partition's LEF obstructs Metal1 to TopMetal1 over its outline, but for strips of about 7 um along its west and east edges, where the partition has no shapes. Over the rest of a partition the top has only TopMetal2, which carries its supply straps.
- The descriptor SRAMs block Metal1 to Metal4. Top signals cross them on Metal5.
- Rows are cut 10 um around every macro and partition, so no cell is placed there.
- The two channels between the partition columns (49.92 um wide) hold routing, repeaters, the clock trunks and physical cells only. Each has a soft placement blockage, which is made hard while placement legalizes, and the ECO stage moves any other cell that a later legalization pushed in out past the nearer end of its channel. The floorplan check of ``make signoff`` fails on any cell in a channel but a repeater, a clock-tree cell or a physical cell, and found 16 repeaters, 46 clock-tree cells and fill there (so05).
- The north strip holds the port buffers and the APB bridge registers under the north pin window.

Antennas
--------

Both LEF views carry antenna areas on their signal pins, so an antenna check at the level above sees what lies behind each pin (release 1.1). They are written into the abstract from the final database and the cells' own LEFs by ``scripts/antenna_lef.tcl``. A pin's ``ANTENNAGATEAREA`` is the sum of the gate areas of the cell inputs on its net inside the level, and its ``ANTENNADIFFAREA`` the sum of the diffusion areas there, which are those of the diodes and the driver. Each pin has one figure of each kind, on its own layer. The views differ from those of release 1.0 by these lines only.

- In the partition, every input but ``clk`` has its diode's 2.0154 um2 and the gates it feeds, and every output its driver's diffusion. The eight unread inputs (``cfg_wdata[31:26]``, ``sample_data[15:14]``) have the diode only.
- At the top, every input has the gates it feeds, except the 11 unread ones, which have nothing behind them and carry no figure. ``scan_in[0]`` also has a diode that antenna repair placed on it, and every output has its driver's diffusion.

Sign-off's antenna check at the top reads the partition master held in the top's database, so the ECO of release 1.1 sets the annotated figures on that master. Its check then counts the gates behind the 252 partition pins of the four instances, and passes (so07). Two sets of diodes (sg13g2_antennanp) cover the top's wires into partition pins:

- Inside the partition, one beside every input pin but ``clk``, 70 in each partition. The kit's deck, read strictly, counts the top's wire into a pin against the gates inside the partition, so the diode must sit on the partition's side of the pin. ``clk`` needs none, since its wire ends in a buffer at the pin.
- In the top, one beside each partition input and beside each gate that a partition output drives, 803 in t07.

The router's antenna repair adds its own diodes where ``check_antennas`` asks for them (62 in the partition of p08, 34 in the top of t07, and 21 more in the ECO of e01). Sign-off's antenna check passes at both levels (so05, so07). ``make signoff`` also runs the kit's deck with the stricter reading on each top's GDS, where the partitions' nets are joined to the top's wires as they are fabricated. It found no marker (so05, so07), where so03 had marked two gates inside ``u_channel0`` and ``u_channel2`` at their pin windows before the partition had its own diodes.

The top's own input pins have no diode but ``scan_in[0]``. Diodes at its 130 input pins crowded the north strip under the pin window and overflowed global route there, so the flow leaves them out. The chip's antenna check sees a gate and no diffusion behind 118 top inputs, so the chip's wire into each of them is the chip's to protect, for example with a diode beside the pin, as the top does beside each partition input. Some of these wires are long inside the top (``scan_in[0]`` runs about 1.9 mm to its first buffer), and the LEF gives no metal area inside the level, so the kit's deck read strictly on the top's GDS remains the check of a wire that only a higher metal joins to its diode. An output pin is driven from inside the top, so the chip's wire from it reaches the driver's diffusion, and the gates it ends on are the chip's own.

SRAM tie-offs
-------------

The SRAMs sit behind the wrappers ``ppm_sram_2p_512x32``, ``ppm_sram_1p_256x32`` and ``ppm_sram_1p_512x64``. Pins that the design does not drive are tied in the wrappers and reach the macros through tie cells, one per pin.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
     - Reason
   * - ``A_DLY``, ``B_DLY``
     - 1
     - Delay setting, tied high as the SRAM datasheet asks
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - The functional pins are used, and the BIST multiplexer never switches
   * - Every other ``*_BIST_*`` input, including ``*_BIST_CLK``
     - 0
     - Unused
   * - ``A_BM`` of the single-port SRAMs, ``B_BM`` of the two-port SRAM
     - all ones
     - Every write writes the whole word
   * - Port A of the two-port SRAM: ``A_WEN``, ``A_DIN``, ``A_BM``
     - 0
     - Port A only reads (CCDF read)
   * - Port B of the two-port SRAM: ``B_REN``
     - 0
     - Port B only writes (CCDF write); ``B_DOUT`` is left open

The single-port SRAMs take ``A_REN`` as the inverse of ``A_WEN``, so every enabled cycle is a read or a write. No SRAM is reset. Each channel clears its histograms with a sweep after every ``clk`` reset instead.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/ppm_channel`` and ``build/handoff/cygnus_ppm`` from the final databases. It builds no layout, so ``make all`` or ``make signoff`` comes first.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``LEVEL.gds``
     - The final GDS. The top's holds the partitions and the SRAMs
   * - ``LEVEL.lef``
     - Abstract with the signal pins, obstructions by layer and the supply pins
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model at each corner, each written in a session with that corner alone loaded, from the ``func`` SDC without its driving cells and with ``scan_en`` and ``test_mode`` left free, so that the scan paths keep their arcs. The top's model reads the partition's model of the same corner
   * - ``LEVEL.v``
     - Final netlist without fill, as sign-off extracted it
   * - ``LEVEL_physical.v``
     - Final netlist with every cell, fill included, and the supply connections
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Sign-off's extraction at maximum, nominal and minimum RC. Sign-off scales the capacitances in the SPEF header (``C_UNIT`` 1.12, 1 and 0.88 pF) and leaves the resistances nominal
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode as the timer holds them, written by ``write_sdc`` with all three corners loaded. Each port's delay refers to one register's clock pin (``-reference_pin``), chosen as the one nearest the mean arrival at every corner. The files read without the sign-off helper that the project's SDCs source

A flat run reads the top's netlist, links the partitions by their own netlist, and reads the partition's SPEF once for each instance (``read_spef -path u_channel0`` and so on). Timing the so05 databases with the written SDC views gave the same worst setup and hold slack as the project's SDCs within 4 ps at both corners and in both modes.

``make handoff`` takes sign-off's extraction from ``build/signoff`` when sign-off's last run read the same final database. Otherwise it runs sign-off's extraction alone into ``build/handoff/extraction`` (50 s for the partition and 37 s for the top on the so03 databases, 3 min 17 s for both levels in all). It fails when a view is missing or empty, when the SPEF units do not rise from the fast to the slow file, or when the netlist differs from the one sign-off extracted. With sign-off's extraction of so05 it took 1 min 58 s on 4 threads for both levels, and it reruns only when the databases, the constraints, the scripts or sign-off's report change. Two builds from the so05 databases gave identical views. When the extraction is run again, the SPEF files differ in their date line only (so03). The views of so05, with their sizes and SHA-256 digests, are listed in the run records (*Hand-off manifest*). Release 1.1's hand-off takes the ECO top and the partition as released; its views, built from sign-off's extraction of so07 in 1 min 53 s, are listed there too, and ``HANDOFF_RELEASE=1.0`` builds release 1.0's.

``make pin-plan`` writes *Cygnus-PPM pin plan* again from the final databases and fails when a port has no pin. ``make handoff-manifest HANDOFF_RUN=NAME`` lists every view with its size, SHA-256, run and commit in the run records.

Open items
----------

None. Both levels gave SIGNOFF PASS in so05, release 1.1's top in so07, and every check of the project's own passed on both tops, so sign-off's pending list is empty. Sign-off reports what it did not check, and these points concern integration:

- DRC checked no density at either level, and neither GDS carries metal fill, so density is for the chip's own fill and check. The top's LEF obstructs every layer over the die, so a chip flow that fills by the abstract will leave the top empty and must be told otherwise.
- DRC and LVS take the SRAMs as the kit's black boxes, and the top's DRC and LVS take the partition as a black box that passed its own run.
- Static IR drop was computed with ideal supplies at each level's pins, as described under *Power*.
- The views have not been compared with committed copies, since sign-off lists no rebuilt view yet.

Release 1.2, the 133 MHz grade
------------------------------

Release 1.2 is release 1.1's top and partition laid out again for ``clk`` at 7.5 ns (133.3 MHz) in ``func``, with the same function, SRAMs and port latencies. ``pclk`` stays at 20 ns and the shift clock at 40 ns. The outline, the pins with their layers, shapes and positions, and the pin order are release 1.1's, and the grade's sign-off holds them to release 1.1's top. The chip's floorplan, its routes to the pins and its grid therefore stay as they are. What the chip changes is its timing: it reads the grade's Liberty, SPEF and SDC views of both levels (``ppm_channel_133`` and ``cygnus_ppm_133``) in place of release 1.1's. The grade's GDS and netlists replace release 1.1's at assembly. The LEF keeps release 1.1's pins and obstructions, and its antenna figures are written again from the new layout.

The port budgets stay in nanoseconds as under *Port timing*, because the neighbours' delays do not depend on the top's clock. Three things follow the period:

- ``scan_in[4:0]``, ``scan_en``, ``test_mode`` and ``scan_out[4:0]`` get a quarter of 7.5 ns in ``func``, 1.875 ns. ``scan_in[5]`` and ``scan_out[5]`` keep 5.0 ns on ``pclk``.
- ``rst_n`` and ``presetn`` are bounded by 7.5 ns to the reset synchronizers, with no hold check.
- Crossings between ``clk`` and ``pclk`` are bounded by 7.5 ns in ``func``.

The SRAM clock pins of the grade are clocked early. Each is tapped from its level's register tree at a point that, at slow, is earlier than the mean arrival at the registers around it by a fixed offset per macro type, derived in the specification (*133 MHz grade*):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Level
     - Offset at slow_1p08V_125C
     - Offset at fast_1p32V_m40C
   * - RM_IHPSG13_2P_512x32_c2_bm_bist (CCDF, two per partition)
     - ``ppm_channel``
     - 0.50 ns
     - 0.22 ns
   * - RM_IHPSG13_1P_256x32_c2_bm_bist (pulse histograms)
     - ``ppm_channel``
     - 0.80 ns
     - 0.36 ns
   * - RM_IHPSG13_1P_512x64_c2_bm_bist (descriptor FIFO, two)
     - ``cygnus_ppm``
     - 0.30 ns
     - 0.13 ns

The offsets are inside the block and its timing models, so the chip provides nothing for them. A flat timing run of the top shows them as SRAM clock pins that are reached early, which is intended: every path into an SRAM has the offset less time, and every path out of one the offset more. No port path starts or ends at an SRAM, and the port budgets count from the mean arrival at the registers, so the offsets do not move them.

Timing figures of the grade, from flat timing of both levels on sign-off's extraction (so09, the clean-checkout build of the release):

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
   * - Mean ``clk`` insertion to the top's registers, slow / fast
     - 2.612 / 1.119 ns
   * - Mean ``pclk`` insertion to the top's registers, slow / fast
     - 1.032 / 0.428 ns
   * - SRAM clock pins before the flops of their level (means), slow / fast
     - top 0.20 / 0.08 ns; ``u_channel0`` 0.23 to 0.69 / 0.06 to 0.31 ns
   * - Flat setup slack at slow, hold slack at fast
     - +0.084 ns, +0.050 ns
   * - Worst path inside each partition instance, flat (partition alone), setup at slow / hold at fast
     - +0.0835 (+0.0835) / +0.0628 (+0.0617) ns, run v02 on so09's build
   * - Latest partition input and output against their budgets
     - 38.3% (``scan_in[0]``) against 45%, 33.9% (``cfg_rdata[22]``) against 35%
   * - Power in the workload at 7.5 ns
     - 63.60 mW (release 1.1: 59.6 mW at 8.333 ns)

Release 1.3, the 133 MHz grade at lower power
---------------------------------------------

Release 1.3 is release 1.2 laid out again at lower power. Function, SRAMs, clocks and modes, port latencies, the outline, the pins with their layers, shapes and positions, and the pin order are release 1.2's, which are release 1.1's, and release 1.3's sign-off holds the top to the same committed outline. The chip changes its timing and power views of both levels (``ppm_channel_133lp`` and ``cygnus_ppm_133lp``, handed off under the modules' names) and takes the new GDS and netlists at assembly. The top's LEF equals release 1.2's but for its antenna figures, which are written from the new layout (so11). The partition's LEF keeps its pins, and each obstruction starts 0.48 um further west, which the chip does not see.

The power falls because every clock tree is sized to its load, eight clock gates stop 282 registers whose enables are low in most cycles, and the single-port SRAMs are read-enabled only on a read. None of this shows at the ports.

.. list-table::
   :header-rows: 1

   * - mW, typical, workload
     - Release 1.2 (so09)
     - Release 1.3 (so11)
   * - Partition, each
     - 13.33
     - 8.13
   * - Top, own cells
     - 10.27
     - 5.56
   * - Top with four partitions
     - 63.60
     - 38.09

By group, as sign-off splits them (so09, so11):

.. list-table::
   :header-rows: 1

   * - mW
     - Partition, 1.2
     - Partition, 1.3
     - Top's own, 1.2
     - Top's own, 1.3
   * - Clock network
     - 6.57
     - 2.25
     - 6.54
     - 3.00
   * - Registers
     - 4.47
     - 3.81
     - 3.30
     - 2.43
   * - Logic
     - 1.78
     - 1.81
     - 0.13
     - 0.12
   * - SRAMs
     - 0.52
     - 0.27
     - 0.30
     - 0.01

Sign-off's power run takes each SRAM's enables as independent signals. With the read enable now low in idle cycles, that model gives the SRAMs far less than their real share: from the kit's figures and the workload's enables (``scripts/gating_candidates.py``), the read-enable change saves about 0.04 mW for each pulse-histogram SRAM and 0.05 mW for each descriptor SRAM, not the 0.24 and 0.15 mW that the model shows. Both levels meet their goals by a wide margin either way.

Timing at 7.5 ns is unchanged for the chip: the port budgets, the partition budgets and the hold figures are release 1.2's. Inside, the clock trees are slower, so insertion delays are longer:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (so09)
     - Release 1.3 (so11)
   * - Mean ``clk`` insertion to the top's registers, slow / fast
     - 2.612 / 1.119 ns
     - 3.033 / 1.251 ns
   * - Partition registers after the top's (means), fast
     - 0.116 to 0.177 ns
     - 0.096 to 0.152 ns
   * - Flat setup slack at slow, hold slack at fast
     - +0.084 ns, +0.050 ns
     - +0.189 ns, +0.042 ns
   * - Latest partition input and output against their budgets
     - 38.3% against 45%, 33.9% against 35%
     - 38.9% (``scan_in[0]``) against 45%, 30.7% (``chan_idle``) against 35%

Every clock-tree pin of both levels is held to 0.165 ns of slew at slow, and the SDCs handed off carry that bound as ``set_max_transition -clock_path``. A chip flow that times the partitions from their views needs nothing new for it.
