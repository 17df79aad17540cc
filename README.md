# Luapula-EVB

Luapula-EVB is the eight-channel list-mode event buffer of a germanium and
scintillator digitizer, hardened flat in IHP SG13G2 as the block `evb`. Each
channel shapes 14-bit ADC samples with a trapezoidal filter, triggers on a
threshold with hysteresis and hold-off, and frames snippets with a timestamp and
an energy into its own two-port 512x32 SRAM. A merge tree drains the events in
timestamp order, up to one word per clk_core cycle, into 2 KB pages for the SDRAM
controller. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`.

![layout](runs/layout.png)

The final layout of release 1.0 (run r09; cells by clock domain: clk_smp
orange, clk_core blue, clk_reg green, clock tree, repair and scan cells grey;
SRAMs dark). The eight SRAMs stand in two rows along the north and south edges
with their pins facing the logic between them.

**Release 1.0: run r09. SIGNOFF PASS, in `make signoff` and in `signoff run --release`.** `make signoff` ran at 77f1c34. While its sign-off run went on, the checkout moved to 64d849e, which changes documents and records and adds the `make risk-figures` report, none of them read by a stage, among them sign-off's record (`runs/signoff.csv`): the first `--release` run had failed record alone against r08g's figures (power 63.2 against 59.6 mW, from the balanced tree's clock power, and 25,762 against 25,750 excepted endpoints), and the record was renewed from r09. The record item of the `make signoff` run compared with the renewed record, and every check of that run passed, DRC with the kit's extra rules included (8,655 s); the project's checks at its end all passed (hold-report, utilization, check-topmetal2, clock-final, scan-flush, fourstate-netlist, check-floorplan-final). A second `--release` run at 64d849e passed every check as well. The release notes are
`doc/release.rst`. r09 is a `make signoff` in a clean checkout with an empty
build folder: the build folder started empty at ecbf6b0, and the checkout
moved to ac64d4a (clock tree) and 77f1c34 (ECO), each stage redone where its
inputs' content changed; commits up to a5740b7 (tag v1.0) change documents,
records, the pending list and the `make risk-figures` report, which no stage
reads. Later commits change the flow for release 1.1, so release 1.0 is
rebuilt from a checkout of tag v1.0. Its ECO converged in five rounds (setup +0.096 ns, hold +0.031 ns, no
electrical miss, no open net), and every project check passes on its final
layout, make clock-final included (skew 0.493 and 0.478 ns at slow against
0.6 ns). The clock tree misses its own gate before routing (insertion 2.882
and 2.823 ns after the tree against 2.45 ns; below). The RTL is frozen at
commit 8737e76 (`doc/plan.rst`, RTL freeze).

## Targets and results

Figures are from run r09 (RTL 8737e76; placement of ecbf6b0, clock tree of
ac64d4a, ECO of 77f1c34) on its final layout, at the slow corner (1.08 V,
125 C) unless stated. The sign-off runs are the run inside `make signoff` (`signoff run signoff/evb.toml -j 8 --out build/signoff/evb`) and two runs of `signoff run signoff/evb.toml --release -j 6`, at 77f1c34 and 64d849e, all on the clean checkout (`runs/r09_signoff.txt`). The project's checks
ran on the same `build/evb`, by hand as soon as the layout existed and again
at the end of `make signoff` (every one passes). The run records are
`runs/r09_clock_balance.rst` (tree and ECO) and `runs/r09_hold_closure.rst`,
the report excerpts `runs/r09_final_reports.txt` (clock, hold, risk
figures), `runs/r09_signoff.txt` (sign-off runs) and the worst paths `runs/r09_worst_paths.txt`.

| target | required | measured | source |
|---|---|---|---|
| clk_core | 8.333 ns (120 MHz) | setup met at every corner, worst +0.096 ns | signoff slack, r09; ECO check of round 5 |
| clk_smp | 10.0 ns (100 MHz) | setup met, +0.957 ns | ECO check of round 5, r09 |
| clk_reg | 50.0 ns (20 MHz) | setup met, +4.012 ns | ECO check of round 5, r09 |
| scan_clk (shift) | 40.0 ns (25 MHz) | setup met, +0.797 ns | ECO check of round 5, r09 |
| hold, func and shift | no violation at slow, typical and fast | met, worst +0.031 ns at fast, in both modes | signoff slack, r09 |
| insertion delay | at most 2.7 ns | 2.443 ns clk_smp, 2.496 ns clk_core, 1.405 ns clk_reg in func, up to 2.581 ns in shift; met. After the tree, on the corrected estimate, 2.509 and 2.558 ns against the 2.45 ns gate: missed | make clock-final, r09; clock_report.py --stage cts on r09's cts.odb at 8a47a62 |
| skew within a functional domain | at most 0.6 ns | 0.493 ns clk_smp, 0.478 ns clk_core at slow (registers alone 0.307 and 0.278 ns), 0.197 ns at fast; met. After the tree, on the corrected estimate, 0.464 and 0.490 ns against the 0.45 ns gate: missed | make clock-final, r09; clock_report.py --stage cts on r09's cts.odb at 8a47a62 |
| clock power (the project's goal for release 1.1) | at most 25.0 mW on the workload | 28.89 mW of 63.2 mW (floor of the sinks' own pins and the gates 3.68 mW): missed by release 1.0; main's flow: 16.81 mW of 50.90 mW, met (below) | signoff power and make clock-power, r09; signoff power and goals, r11 at af4fabf |
| clock-pin slew, port-register skew | 150 ps at typical; 300 ps of the mean | met | signoff clocks, r09 |
| port budgets | the specification's | met in both modes | signoff sdc, constrained, r09 |
| electrical | Liberty and SDC limits | met at every corner | signoff electrical, r09 |
| utilization | 53% within two points | 53.04% (cells 1.471 mm2 with antenna and tie cells, macros 1.205 mm2, core 5.046 mm2) | make utilization, r09 |
| die area | 4.85 to 5.30 mm2 | 5.147 mm2 (2,842.56 x 1,810.62 um, aspect 1.57) | floorplan report, r07 to r09 |
| detours | none | 0 of 1,337 nets over 500 um routed over three times their half-perimeter; no global-route overflow | global route, r09 |
| hold buffers | at most 8% of cell area, by category | 0.862% in func and 1.327% in shift at both corners (macro pins 0.620%, ports 0.141 to 0.147%, crossings 0.455% in shift, scan 0.062%) | make hold-report, r09 |
| layers | Metal1 to Metal5 signals, TopMetal1 grid, no TopMetal2 | routed on Metal2 to Metal5; no TopMetal2 shape | signoff routing, make check-topmetal2, r09 |
| static IR drop | at most 3% per rail | passes, 0.036% (0.434 mV) on the workload, fed at the TopMetal1 pins | signoff ir, r09 |
| DRC and LVS | clean, no waiver | LVS matches (10 of 10). DRC passes, 3 of 3 items, with the kit's extra rules in the run inside `make signoff` (8,655 s) and without them in the `--release` runs, which leave them out on a release of over 10,000 cells; the SRAM macros are black boxes and density was not checked | signoff lvs, drc, r09 |
| ADC port to trigger decision | at most 7 clk_smp cycles, equal in every channel | 7 in every channel (bench assertion) | signoff bench, r09 |
| page_ready to page_valid low | within 2 cycles | from cycle n+2 (bench assertion) | signoff bench, r09 |
| throughput | at most 38 clk_core cycles per 64-sample event | 35 (FIGURE event_cycles) | signoff bench, r09 |
| bench time | under 40 s of simulation | 9.5 to 10.4 s (three runs, load 4 to 6) | signoff bench, a5819f4 |
| scan | 8 chains within 10% | 8 chains of 1,642 to 1,647 flops; every chain flushes on the final netlist | check_floorplan.py, make scan-flush, r09 |
| four-state reset | no unknown control output after reset | passes on the final netlist | make fourstate-netlist, r09 |
| floorplan on the final layout | rows, keep-outs, pins, utilization, layers, chains | passes (--stage final) | check_floorplan.py, r09 |
| cells | about 31,500 placed | 58,390 synthesized (sign-off size); PRE_DEPTH 8 | r01 |
| coverage, gate simulation, mutants, bench | the sign-off tool's bars | pass (lines 99.9%, branches 99.3%, mutants 96.7%) | signoff, r09 |
| equivalence, RTL, structure, crossings, antenna, power, parasitics | the sign-off tool's bars | pass; 63.2 mW on the workload (r08g 59.6 mW: the balanced tree's clock power is 28.9 against 25.2 mW) | signoff, r09 |
| hand-off views | GDS, LEF, netlist, SPEF and Liberty at slow, typical and fast, SDC, read back | built and read back; the models' arcs agree with the block's timing within 7 ps at 384 sampled values | make views, r09 |

## Main's flow: run r11

`make signoff` at main builds release 1.1's flow, not release 1.0's. Run r11
(`runs/r11_antenna_eco.rst`, sign-off excerpts in `runs/r11_signoff.txt`) is
`make final views timing-final` at 8 threads from an empty build folder,
synthesis to detailed routing at c78daef and the ECO onward at af4fabf. Its
ECO met timing in round 1 and left one net over an antenna rule, which round 2
repaired. **`make signoff` at 59981aa on r11's build folder: SIGNOFF PASS**
(30 checks passed; frozen, rebuilt, levels and faults not applicable), DRC
with the kit's extra rules included (8,640 s), and every project check at its
end passed. make redid only the views in that run, whose rule goes by file
dates and the checkout was new; every stage before them was up to date by its
inputs' content. On its final layout, at the slow corner unless stated:

| item | r11 | source |
|---|---|---|
| setup | +0.124 ns (func, slow); shift +1.056 ns | signoff slack |
| hold | +0.030 ns at fast (shift), +0.031 ns at fast (func) | signoff slack |
| insertion and skew after the tree | 2.408 / 2.303 ns, skew 0.407 / 0.379 ns (clk_smp / clk_core): the 2.45 and 0.45 ns gate met | clock_report.py --stage cts |
| power on the workload | 50.90 mW, of it clock 16.81 mW (goal 25.0 mW met) | signoff power, goals |
| cell area | 1.403 mm2 | signoff placement |
| antenna | no violation | signoff antenna |
| sign-off | SIGNOFF PASS, 30 passed: every check that the configuration applies, record (18 of 18) and goals (4 of 4) included | `make signoff` at 59981aa, `runs/r11_signoff.txt` |
| DRC and LVS | DRC 3 of 3 items with the kit's extra rules (8,640 s); the SRAM macros are black boxes and density was not checked. LVS 10 of 10 | signoff drc, lvs in `make signoff` |
| not run on r11 | `signoff run --release` | |
| project checks | hold-report (hold buffers 0.619% in func, 0.765% in shift), utilization (51.69%, band 51 to 55%), check-topmetal2, clock-final (skew 0.471 / 0.396 ns, insertion 2.367 / 2.242 ns at slow, func), scan-flush, fourstate-netlist, check-floorplan-final: pass | the checks at the end of `make signoff` at 59981aa |

The record `runs/signoff.csv` holds r11's figures.

## Open items

- main's flow is release 1.1's, which is not released. Its build r11 (above)
  has not had a `signoff run --release`, and no `make signoff` of main has run
  from start to end in one clean build folder: r11's ECO went on from round 2
  after a change of `flow/eco.tcl` (`runs/r11_antenna_eco.rst`), and its
  `make signoff` ran on that folder.
- 257 of the 342 nets with the clock_trunk rule are the gated root nets
  (clk_gated_N_root_net), which take the rule by the name pattern of the
  trunks, roots and H-tree. Of the nets over an antenna rule after each
  antenna check of r11 they are 15 of 61, 1 of 7 and 1 of 2 in the route
  stage, 10 of 32, 2 of 3 and 1 of 1 in ECO round 1, and all in round 2; every
  ECO round that repairs routes all 342 again (`runs/r11_antenna_eco.rst`).
- The clock tree's gate before routing (2.45 ns insertion, 0.45 ns skew) is
  missed by r09's tree (`signoff/pending`, clock-cts). The tree step's
  estimate read the insertion about 0.4 ns later than the final layout because
  the nets that the tree scripts create were priced as signal wires and the
  clock wire value was Metal2's; with both corrected it reads r09's tree
  within 0.07 ns of the final layout, at 2.509 and 2.558 ns, and skew 0.464
  and 0.490 ns, still over the gate (`runs/r10_clock_estimate.rst`). r09 was
  routed although it missed the gate, and its final layout meets the limits.
  The flow now routes only a tree that meets its gate.
- The skew allocation holds only in the means: the earliest register arrives
  0.001 ns after the latest SRAM clock pin in clk_smp and 0.028 ns before it
  in clk_core, not 0.2 ns after, and the register trees span 0.307 and
  0.278 ns against 0.25 ns. The SRAM inputs' hold takes 559 delay cells
  (0.62% of the cell area; `runs/r09_hold_closure.rst`).
- The latest sinks after the balance are the held payload registers of
  channel 3's commit link and clk_core's reader registers; 32 hold buffers in
  clk_smp serve paths into channel 3's commit link.
- In r09 the ECO took one pin a mode and round that was over a limit by less
  than the timer's tolerance, because the timer's list leaves them out and the
  ECO added only the worst; r09's rounds 2 to 5 each buffered one or two SRAM
  read outputs at 64 fF. The ECO now takes every pin that a report without the
  tolerance marks as violated (all five on r09's round 2 database); r11's
  round 1 took the five pins that repair_design left over a limit in func, and
  its check found no electrical violation.
- In r09 a `make utilization` started by hand reran the ECO's last step, and a
  clean-checkout `make signoff` can rerun it under its first check. The step
  dated `eco.odb` in whole seconds, which could put it a fraction of a second
  before its stamp, so the next make found it stale (the final stage then had
  nothing to do). make now dates `eco.odb` itself after the step; on a copy of
  r09's build folder a second `make final views timing-final` and the checks
  after it then redid no stage.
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
| `make eco` | rounds of repair on extracted wires in both modes and the router on what changed, while setup, hold, slew or capacitance fails, a net is open or a net breaks an antenna rule, six rounds at most; fails on a net open in the extraction or a net that breaks an antenna rule |
| `make final` | fill, netlist, DEF and GDS |
| `make views` | GDS, LEF, netlist, SPEF at slow, typical and fast, Liberty per mode and corner, SDC; read back, and the models' port timing against the block's |
| `make signoff` | all of the above, the sign-off command, and the checks below on the final layout |
| `make risk-figures` | the figures of the plan's known risks and the clock means of the integration notes, from the final layout and the views' SPEF (a report, not a check) |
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

In a clean clone of commit af4fabf, `.ci/run` (installs, then `make ci` at 8
threads) passed in 1,494 s, beside r11's ECO at 8 threads; later commits
change documents, records, the pending list and one comment of `flow/eco.tcl`,
a stage that CI does not run. CI adds the
scan flush of the placed netlist and the bad cases of the netlist, hold,
utilization, TopMetal2, clock and view-agreement checks to the function checks
and the flow through detailed placement.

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
