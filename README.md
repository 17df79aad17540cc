# Luapula-EVB

Luapula-EVB is the eight-channel list-mode event buffer of a germanium and
scintillator digitizer, hardened flat in IHP SG13G2 as the block `evb`. Each
channel shapes 14-bit ADC samples with a trapezoidal filter, triggers on a
threshold with hysteresis and hold-off, and frames snippets with a timestamp and
an energy into its own two-port 512x32 SRAM. A merge tree drains the events in
timestamp order, one word per clk_core cycle, into 2 KB pages for the SDRAM
controller. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`.

![layout](runs/layout.png)

The final layout of r08g (cells by clock domain: clk_smp orange, clk_core blue,
clk_reg green, clock tree, repair and scan cells grey; SRAMs dark). The eight
SRAMs stand in two rows along the north and south edges with their pins facing
the logic between them.

**Status: r08g signed off (SIGNOFF PASS), not released.** r08g is r08a's layout (the
placement and clock tree of r07) after five more ECO rounds, run by hand: the
ECO now follows setup, slew and capacitance misses as well as hold, counts the
pins the timer's tolerance hides, and repairs to 2% inside the limits. In its
full sign-off run (`signoff run signoff/evb.toml -D build=build/r08g -j 6
--record`) every check passed: 29 passed, and frozen, rebuilt, levels,
faults and record had nothing to judge (record because the run wrote its
figures to `runs/signoff.csv` instead of comparing them; `runs/r08g_signoff.txt`).
r08g's chain of stages is not reproduced by `make` from a clean checkout: its
ECO rounds 2 to 6 were run by hand. The project's checks on r08g pass except make
clock-final: r07's tree misses the 0.6 ns skew limit (0.983 ns in clk_smp,
1.093 ns in clk_core at slow). A new branch balance (ac64d4a) takes that to
0.489 and 0.437 ns over all sinks after the tree on the same placement, and run
r09, a clean checkout with an empty build folder, has routed it with 0
markers, but its ECO diverges after the first round (clk_smp setup -0.443 ns
after round 3), so r09 has no final layout yet. The RTL is frozen at commit
8737e76 (`doc/plan.rst`, RTL freeze).

## Targets and results

Figures are from run r08g (RTL 8737e76; floorplan and placement of cb50b89,
clock tree of 5a19611, route of d9d6168, ECO round 1 of 952c50e and rounds 2 to
6 by hand, the last with the ECO of 12f7c9e) on its final layout, at the slow
corner (1.08 V, 125 C) unless stated. The sign-off run is `signoff run
signoff/evb.toml -D build=build/r08g -j 6 --record`, and the project's checks
ran on `build/r08g`. The run records are `runs/r08_connected_route.rst` and
`runs/r08_hold_closure.rst` (r08a, whose hold buffers r08g keeps), the worst
paths `runs/r08g_worst_paths.txt`. Rows marked r09 are from the clock tree of
the head of main (ac64d4a) on the same placement, before routing
(`runs/r09_clock_balance.rst`).

| target | required | measured | source |
|---|---|---|---|
| clk_core | 8.333 ns (120 MHz) | setup met at every corner, worst +0.005 ns | signoff slack, r08g |
| clk_smp | 10.0 ns (100 MHz) | setup met | signoff slack, r08g |
| clk_reg | 50.0 ns (20 MHz) | setup met | signoff slack, r08g |
| scan_clk (shift) | 40.0 ns (25 MHz) | setup met, +0.910 ns | signoff slack, r08g |
| hold, func and shift | no violation at slow, typical and fast | met, worst +0.015 ns in shift and +0.033 ns in func at fast | signoff slack, r08g |
| insertion delay | at most 2.7 ns | 2.342 ns clk_smp, 2.441 ns clk_core, 1.425 ns clk_reg in func, up to 2.504 ns in shift (r08g); after the tree 2.882 and 2.823 ns against the 2.45 ns gate (r09) | make clock-final, r08g; clock_report.py --stage cts, r09 |
| skew within a functional domain | at most 0.6 ns | r08g: 0.983 ns clk_smp, 1.093 ns clk_core at slow (registers alone 0.643 and 0.915 ns), 0.420 and 0.448 ns at fast; not met. r09 after the tree: 0.489 and 0.437 ns (registers 0.286 and 0.184 ns) against the 0.45 ns gate; not yet routed | make clock-final, r08g; clock_report.py --stage cts, r09 |
| clock-pin slew, port-register skew | 150 ps at typical; 300 ps of the mean | met | signoff clocks, r08g |
| port budgets | the specification's | met in both modes | signoff sdc, constrained, r08g |
| electrical | Liberty and SDC limits | met at every corner | signoff electrical, r08g |
| utilization | 53% within two points | 52.77% (cells 1.457 mm2, macros 1.205 mm2, core 5.046 mm2) | make utilization, r08g |
| die area | 4.85 to 5.30 mm2 | 5.147 mm2 (2,842.56 x 1,810.62 um, aspect 1.57) | floorplan report, r07, r08a and r09 |
| detours | none | 0 of 1,341 nets over 500 um routed over three times their half-perimeter; no global-route overflow (r08a, whose route r08g keeps); 0 of 1,337 (r09) | global route, r08a and r09 |
| hold buffers | at most 8% of cell area, by category | 0.70% in func and 1.06% in shift at both corners (macro pins 0.34%, ports 0.09%, crossings 0.35% in shift, scan 0.25%) | make hold-report, r08g |
| layers | Metal1 to Metal5 signals, TopMetal1 grid, no TopMetal2 | routed on Metal2 to Metal5; no TopMetal2 shape | signoff routing, make check-topmetal2, r08g |
| static IR drop | at most 3% per rail | passes, fed at the TopMetal1 pins | signoff ir, r08g |
| DRC and LVS | clean, no waiver | LVS matches; DRC passes (3 of 3 items in 8,782 s; the SRAM macros are black boxes and density was not checked) | signoff lvs, drc, r08g |
| ADC port to trigger decision | at most 7 clk_smp cycles, equal in every channel | 7 in every channel (bench assertion) | signoff bench |
| page_ready to page_valid low | within 2 cycles | from cycle n+2 (bench assertion) | signoff bench |
| throughput | at most 38 clk_core cycles per 64-sample event | 35 (FIGURE event_cycles) | signoff bench |
| bench time | under 40 s of simulation | 9.5 to 10.4 s (three runs, load 4 to 6) | signoff bench, a5819f4 |
| scan | 8 chains within 10% | 8 chains of 1,642 to 1,647 flops; every chain flushes on the final netlist | check_floorplan.py, make scan-flush, r08g |
| four-state reset | no unknown control output after reset | passes on the final netlist | make fourstate-netlist, r08g |
| floorplan on the final layout | rows, keep-outs, pins, utilization, layers, chains | passes (--stage final) | check_floorplan.py, r08g |
| cells | about 31,500 placed | 58,390 synthesized (sign-off size); PRE_DEPTH 8 | r01 |
| coverage, gate simulation, mutants, bench | the sign-off tool's bars | pass | signoff, r08g |
| equivalence, RTL, structure, crossings, antenna, power, parasitics | the sign-off tool's bars | pass (59.6 mW on the workload) | signoff, r08g |
| hand-off views | GDS, LEF, netlist, SPEF and Liberty at slow, typical and fast, SDC, read back | built and read back; the models' arcs agree with the block's timing within 7 ps at 384 sampled values | make views, r08g |

## Open items

- Clock skew on a routed layout. r08g routes r07's tree, which balanced only
  the register leaves and misses the 0.6 ns limit (0.983 and 1.093 ns at slow),
  because a gated register arrived 0.4 to 0.6 ns after an ungated one. The
  balance at the head of main (ac64d4a) delays the leaves behind their
  inverters and the gates in front of their clock pins to the 95th percentile
  of the branches; on the same placement it reads 0.489 and 0.437 ns after the
  tree, with insertion 2.882 and 2.823 ns (`runs/r09_clock_balance.rst`). Run
  r09 has routed it, but has no final layout yet, so make clock-final has not
  measured it.
- The gate before routing (2.45 ns, 0.45 ns) is missed: insertion in both
  domains, and skew by 0.039 ns in clk_smp (r09). The tree step's estimate read
  r07's insertion about 0.4 ns later than the final layout, and the clock wire
  estimate is not the cause (`runs/r09_clock_balance.rst`); the cause is not
  found. r09 is routed although it misses the gate.
- The latest sinks after the balance are one clock gate of channel 3's commit
  link and clk_core's free-list gates, which no earlier net within reach could
  take; they set the insertion and a tenth of the skew.
- Release 1.0: run r09, a `make signoff` from a clean checkout with an empty
  build folder, has routed (0 markers) and run three ECO rounds, which diverge
  (below); its ECO, final layout, views, sign-off run and `signoff run
  --release` remain. r08g's stages after the first ECO round were run by hand.
- SRAM read outputs at the capacitance limit. They drive seven registers and
  seven antenna diodes at about 64 fF, and each of r09's ECO rounds has left
  one of them just over 64 fF after buffering the one before; the cause of
  the round-to-round change is not found (`runs/r09_clock_balance.rst`).
- r09's ECO diverges: round 1 met setup (+0.048 ns), round 2 took clk_smp
  to -0.299 ns at 4 endpoints, where repair_design, run to 2% inside the limits
  (12f7c9e), put 1x buffers on a wide net of the synchronized core reset (one
  drives 12 loads, 282 fF, in 1.28 ns), and round 3 to -0.443 ns, although its
  repair read +0.052 ns: the repair session sees new nets without wires. Not
  fixed: drop the margins, bar the 1x buffers, estimate the new nets
  (`runs/r09_clock_balance.rst`).
- Sign-off's routing item holds the nets of the clock_trunk rule to the LEF's
  spacing, not the rule's double spacing, which it does not check.
- The placement leaves the channel bands near the SRAMs sparse and packs the
  logic in the middle at the placer's target density of 0.60, while the logic
  region is filled to about 42%.
- The design is about twice the planned 31,500 placed cells at any PRE_DEPTH
  (`doc/plan.rst`, Size). PRE_DEPTH is 8, the nearest, which limits the rise to 4
  samples and the pre-trigger window to 3.
- Three of the six counterexamples of the Murphi models (m3 to m5) rest wholly
  or partly on the models, because the bench cannot place those races at the
  ports (`doc/design_review.rst`, Protocol models).
- One mutant survives: the window's reset, which an enable always overrides.

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage under
`flow/`, each saving a database under `build/evb/`, driven by make. A stage is
rebuilt when the content of its inputs changes.

| target | what it does |
|---|---|
| `make synth` | synthesis with the instantiated clock gates, cell report |
| `make place` | floorplan, macros, pins, scan flops, power grid, global placement and its checks |
| `make detail-place` | electrical repair, detailed placement, placed timing report |
| `make cts` | clock trunks, H-tree and local trees, branch balance, SRAM clock taps and input delay cells, setup and hold repair in both modes, the clock gate before routing |
| `make global-route` | SRAM diodes, clock trunk rules, global route, antenna repair, detour count |
| `make route` | detailed route and antenna repair |
| `make eco` | rounds of repair on extracted wires in both modes and the router on what changed, while setup, hold, slew or capacitance fails or a net is open, six rounds at most; fails on a net open in the extraction |
| `make final` | fill, netlist, DEF and GDS |
| `make views` | GDS, LEF, netlist, SPEF at slow, typical and fast, Liberty per mode and corner, SDC; read back, and the models' port timing against the block's |
| `make signoff` | all of the above, the sign-off command, and the checks below on the final layout |
| `make hold-report` | hold buffer area by mode, corner and category against 8% of the cell area |
| `make utilization` | cells and macros over the core against 53% within two points |
| `make check-topmetal2` | no TopMetal2 shape in the GDS |
| `make clock-final` | insertion delay and skew of every domain in both modes and corners |
| `make scan-flush` | shifts a pattern through every scan chain of the final netlist (Verilator) |
| `make fourstate-netlist` | the four-state reset simulation on the final netlist (Icarus) |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-floorplan-final` | the same on the final layout, at the final utilization band |
| `make model-test` | tests of the Python reference model |
| `make vectors` | regenerates the bench's directed vectors from the model |
| `make model` | the Murphi models of the merge protocol (outside CI) |
| `make fourstate` | the four-state reset simulation on the RTL (Icarus) |
| `make ci` | everything CI runs |

Each project check has a `-case` target that runs it on its kept bad input in
`tests/cases/` and passes only if the check refuses it.

The test command, which CI runs, is:

    make ci

In a clean clone of commit 545724c, `.ci/run` (installs, then `make ci` at 8
threads) passed in 25 minutes, on a machine that was running sign-off's DRC at
the same time. CI adds the scan flush of the placed netlist and the bad cases of the
netlist, hold, utilization, TopMetal2, clock and view-agreement checks to the function checks and the
flow through detailed placement.

Tools it needs: the `signoff` command installed on this machine (the project's
sign-off), Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3
with pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the
ORFS platform files in `$FLOW_HOME/platforms/ihp-sg13g2`. `make model` also
needs rumur (Debian package).

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and its directed vectors |
| `model/` | the Python reference model, the vector generator, the Murphi models |
| `constraints/` | the SDC for the func and shift modes |
| `flow/` | the flow scripts and `flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records and report excerpts |
| `tests/` | model tests, the four-state simulation, and bad inputs for the project's checks |
