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

The final layout of r08a (cells by clock domain: clk_smp orange, clk_core blue,
clk_reg green, clock tree, repair and scan cells grey; SRAMs dark). The eight
SRAMs stand in two rows along the north and south edges with their pins facing
the logic between them.

**Status: not signed off.** Run r08a routes the placement and clock tree of r07
with an ECO stage that no longer breaks the clock nets of the double-width
rule. In the full sign-off run on its final layout, setup and hold are met in
both modes at every corner, LVS matches, every loaded net has parasitics, and
every other item passes except electrical, where 1 slew pin and 5
capacitance pins are over at the slow corner. The run's verdict was SIGNOFF
FAIL: besides electrical it failed the pending rows of slack, parasitics and
LVS, under which nothing failed any more (removed since), and the record item,
whose figures were r06's (renewed from r08a with `--record`). The project's checks pass except
make clock-final: the clock trees miss the 0.6 ns skew limit at the slow
corner. DRC passes (3 of 3 items in 8,207 s; the SRAM macros are black boxes and density was not checked). The hand-off views build from this layout and read back.
Every open item stands in `signoff/pending` with its figure. The RTL is frozen
at commit 8737e76 (`doc/plan.rst`, RTL freeze).

## Targets and results

Figures are from run r08a (RTL 8737e76; floorplan and placement of cb50b89,
clock tree of 5a19611, route of d9d6168, ECO of 952c50e) on its final layout
after one ECO round, at the slow corner (1.08 V, 125 C) unless stated. The
sign-off run is `signoff run signoff/evb.toml -D build=build/r08a -j 8`, and
the project's checks ran on `build/r08a`. The run records are
`runs/r08_connected_route.rst` and `runs/r08_hold_closure.rst`, the worst
paths `runs/r08a_worst_paths.txt`. The flow at the head of main differs from
r08a's in the ECO's repair step, which now also repairs the electrical pins
that repair_design leaves (9a01290), in the ECO's record of electrical pins,
and in the checks that `make signoff` runs (b385040 and after).

| target | required | measured | source |
|---|---|---|---|
| clk_core | 8.333 ns (120 MHz) | setup met at every corner, worst +0.006 ns | signoff slack, r08a |
| clk_smp | 10.0 ns (100 MHz) | setup met | signoff slack, r08a |
| clk_reg | 50.0 ns (20 MHz) | setup met | signoff slack, r08a |
| scan_clk (shift) | 40.0 ns (25 MHz) | setup met, +0.910 ns | signoff slack, r08a |
| hold, func and shift | no violation at slow, typical and fast | met, worst +0.004 ns at fast in both modes | signoff slack, r08a |
| insertion delay | at most 2.7 ns | 2.345 ns clk_smp, 2.416 ns clk_core, 1.424 ns clk_reg in func, up to 2.492 ns in shift; 2.78 and 2.82 ns after the tree against the 2.45 ns gate | make clock-final, r08a |
| skew within a functional domain | at most 0.6 ns | 0.987 ns clk_smp, 1.068 ns clk_core at slow (registers alone 0.644 and 0.890 ns), 0.407 and 0.481 ns at fast; not met | make clock-final, r08a |
| clock-pin slew, port-register skew | 150 ps at typical; 300 ps of the mean | met | signoff clocks, r08a |
| port budgets | the specification's | met in both modes | signoff sdc, constrained, r08a |
| electrical | Liberty and SDC limits | 1 slew pin (SRAM 2 A_ADDR[1], 0.607 ns against 0.595 ns) and 5 capacitance pins (a repair buffer at 338.8 fF against 300 fF) at slow, 1 at typical; not met | signoff electrical, r08a |
| utilization | 53% within two points | 52.76% (cells 1.457 mm2, macros 1.205 mm2, core 5.046 mm2) | make utilization, r08a |
| die area | 4.85 to 5.30 mm2 | 5.147 mm2 (2,842.56 x 1,810.62 um, aspect 1.57) | floorplan report, r07 and r08a |
| detours | none | 0 of 1,341 nets over 500 um routed over three times their half-perimeter; no global-route overflow | global route, r08a |
| hold buffers | at most 8% of cell area, by category | 0.70% in func and 1.06% in shift at both corners (macro pins 0.34%, ports 0.09%, crossings 0.35% in shift, scan 0.25%) | make hold-report, r08a |
| layers | Metal1 to Metal5 signals, TopMetal1 grid, no TopMetal2 | routed on Metal2 to Metal5; no TopMetal2 shape | signoff routing, make check-topmetal2, r08a |
| static IR drop | at most 3% per rail | passes, fed at the TopMetal1 pins | signoff ir, r08a |
| DRC and LVS | clean, no waiver | LVS matches; DRC passes (3 of 3 items in 8,207 s; the SRAM macros are black boxes and density was not checked) | signoff lvs, drc, r08a |
| ADC port to trigger decision | at most 7 clk_smp cycles, equal in every channel | 7 in every channel (bench assertion) | signoff bench |
| page_ready to page_valid low | within 2 cycles | from cycle n+2 (bench assertion) | signoff bench |
| throughput | at most 38 clk_core cycles per 64-sample event | 35 (FIGURE event_cycles) | signoff bench |
| bench time | under 40 s of simulation | 9.5 to 10.4 s (three runs, load 4 to 6) | signoff bench, a5819f4 |
| scan | 8 chains within 10% | 8 chains of 1,642 to 1,647 flops; every chain flushes on the final netlist | check_floorplan.py, make scan-flush, r08a |
| four-state reset | no unknown control output after reset | passes on the final netlist | make fourstate-netlist, r08a |
| floorplan on the final layout | rows, keep-outs, pins, utilization, layers, chains | passes (--stage final) | check_floorplan.py, r08a |
| cells | about 31,500 placed | 58,390 synthesized (sign-off size); PRE_DEPTH 8 | r01 |
| coverage, gate simulation, mutants, bench | the sign-off tool's bars | pass | signoff, r08a |
| equivalence, RTL, structure, crossings, antenna, power, parasitics | the sign-off tool's bars | pass (59.6 mW on the workload) | signoff, r08a |
| hand-off views | GDS, LEF, netlist, SPEF and Liberty at slow, typical and fast, SDC, read back | built and read back; the models' arcs agree with the block's timing within 7 ps at 384 sampled values | make views, r08a |

## Open items

- Clock skew. About two of every three registers sit behind one of 257 clock
  gates, and a gated register still arrives 0.4 to 0.6 ns after an ungated one
  at the slow corner. The tree misses the 0.45 ns gate before routing and the
  0.6 ns limit on the final layout. Three tree structures, one set of
  tree-builder settings, our own trees behind the gates, and three balances
  that delay every branch to the latest one were tried
  (`runs/r07_new_floorplan.rst`, `runs/r08_connected_route.rst`). The next
  attempt must take the lateness out at the gate taps and the trees behind the
  gates. The tree was routed although it misses the gate, to get a connected
  layout to sign off.
- Electrical. The ECO's repair_design does not see 6 pins on its wires: a
  repair buffer's routed load and an SRAM address pin. A second round
  (`build/r08e`) repaired 5 cells and left 5 pins. The ECO's repair step now
  also resizes or buffers each pin that the timer finds over a limit on the
  extracted wires (9a01290). In a test round on `build/r08e` it cleared all 5
  pins with hold met, but the round's reroute of the 33 trunk-rule nets moved
  the clocks and left func setup at -0.025 ns at one endpoint. Not yet run in
  a full flow or signed off.
- The pre-route gate is judged on placement estimates, which take every clock
  wire at 2.49 ohm/um and read the insertion about 0.4 ns later than the final
  layout (`doc/plan.rst`, Clock structure).
- Release 1.0 needs one `make signoff` from a clean checkout, which has not run
  on the new floorplan; r08a's stages were run by hand from r07's tree.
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
| `make eco` | rounds of repair on extracted wires in both modes and the router on what changed, until extracted hold is met; fails on a net open in the extraction |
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
