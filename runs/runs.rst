Runs
====

One row per flow run. Slack is at the slow corner (1.08 V, 125 C) with 5% derate
and the specified uncertainty; before the clock tree the clocks are ideal and the
wires estimated. Hold is the worst hold slack over both modes. Area is the
standard-cell area; utilization counts cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS clk_core / clk_smp (ns)
     - TNS clk_core (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2), utilization
   * - r01
     - 8737e76 at PRE_DEPTH 8, 16, 32
     - synthesis
     -
     -
     -
     -
     -
     - 1.047, 1.162, 1.391
   * - r02
     - 8737e76, flow aa34b71
     - detailed placement
     - -0.155 / +2.263
     - -9.91
     - -0.576
     - not routed
     - not routed
     - 1.324, 61.7%
   * - r03
     - 8737e76, flow e56f59f
     - detailed placement
     - -0.238 / +2.251
     - -4.27
     - -0.563
     - not routed
     - not routed
     - 1.324, 52.1%
   * - r04
     - 8737e76, flow e56f59f
     - clock tree and repair
     - -0.521 / +1.813
     - -1.35
     - -0.070 (fast, shift)
     - not routed
     - not routed
     - 1.459, 55%
   * - r05
     - 8737e76, flow 25a09a7
     - global route, antenna repair (stopped)
     - not reported on the final SDC
     -
     - -1.642 before repair, old SDC
     - 5,679 (30 iterations)
     - not routed
     - 54.9% after the tree and repair
   * - r06
     - 8737e76, flow c34e376
     - GDS after ECO, sign-off run
     - -7.354 / -2.789 (extracted)
     - -101.5
     - -0.792 (slow, shift); -0.102 (slow, func)
     - 0 (after 20 congestion iterations)
     - 0 router markers; DRC see record
     - 1.490, 55.5%
   * - r07
     - 8737e76, flow cb50b89 to d9d6168, new floorplan
     - detailed route, fill, one ECO round; sign-off timing subset
     - +0.0005 / met (extracted, before the ECO)
     - 0
     - -0.0008 (fast, one endpoint, before the ECO)
     - 0 (0 of 1,341 long nets detoured)
     - 0 router markers; DRC not run
     - 1.457, 52.75% (before the ECO)
   * - r08
     - 8737e76, r07's placement and built tree, three branch balances
     - clock tree only (``build/r08``), not routed
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - skew after the tree 1.56 to 2.16 ns against r07's 1.02 and 1.08 ns
   * - r08a
     - 8737e76, r07's placement and tree, route d9d6168, ECO 952c50e
     - detailed route, one ECO round, fill, GDS, full sign-off run, views
     - +0.006 / met (sign-off, all corners)
     - 0
     - +0.004 (fast, sign-off)
     - 0 (0 of 1,341 long nets detoured)
     - 0 router markers; DRC passes (3 of 3 items in 8,207 s; the SRAM macros are black boxes and density was not checked)
     - 1.457, 52.76%
   * - r08f
     - 8737e76, r08a with ECO rounds 2 to 4 by hand (b385040, 9a01290, c257b63)
     - fill, GDS, full sign-off run (``build/r08f``)
     - +0.006 / met (extracted, ECO check)
     - 0
     - +0.030 (fast, ECO check)
     - 0 (r08a's route)
     - 0 router markers
     - sign-off fails one capacitance pin (SRAM 5 B_DOUT[27], 64.36 fF against 64 fF)
   * - r08g
     - 8737e76, r08f with ECO rounds 5 and 6 by hand (12f7c9e)
     - fill, GDS, full sign-off run, project checks (``build/r08g``)
     - +0.005 / met (extracted, ECO check)
     - 0
     - +0.030 (fast, ECO check)
     - 0 (r08a's route)
     - 0 router markers
     - 52.77%; SIGNOFF PASS (``runs/r08g_signoff.txt``); every project check but clock-final passes
   * - r09
     - 8737e76, clean checkout: placement of ecbf6b0, clock tree of ac64d4a, ECO of 77f1c34 (``build/evb``)
     - ``make signoff``: ECO in 5 rounds, fill, GDS, views, sign-off runs, project checks
     - +0.096 / +0.957 (extracted, ECO round 5)
     - 0
     - +0.031 (fast, ECO round 5)
     - 0 (0 of 1,337 long nets detoured)
     - 0 router markers; DRC and LVS pass
     - 1.471, 53.04%; skew 0.493 / 0.478 ns, insertion 2.443 / 2.496 ns (make clock-final); SIGNOFF PASS in ``make signoff`` and in ``signoff run --release`` (``runs/r09_signoff.txt``); every project check passes
   * - r10a
     - 8737e76, r09's placement; r09's tree with the corrected clock estimate (8a47a62, ``build/r10a``)
     - tree step, ``clock_report.py --stage cts`` (``runs/r10_clock_estimate.rst``, ``runs/r10_clock_tree.rst``)
     - -
     - -
     - -
     - -
     - -
     - 1.446, 52.5%; insertion 2.500 / 2.453 ns, skew 0.467 / 0.469 ns at the tree step (gate missed); clock power 28.7 mW (tree-stage estimate)
   * - r10b
     - 8737e76, r09's placement; release 1.1 tree, first version (d7fae33, ``build/r10b``)
     - tree step
     - -
     - -
     - -
     - -
     - -
     - 1.381, 51.2%; insertion 2.674 / 2.511 ns, skew 1.024 / 0.830 ns (gate missed); 17.5 mW
   * - r10c
     - 8737e76, r09's placement; SRAM pins out of the earliest register, 8x gate buffers (7eff0dc without its spread rule and finer SRAM steps, ``build/r10c``)
     - tree step
     - -
     - -
     - -
     - -
     - -
     - 1.387, 51.4%; insertion 2.439 / 2.378 ns, skew 0.442 / 0.482 ns (gate missed by skew and shift insertion); 17.3 mW
   * - r10d
     - 8737e76, r09's placement; 7eff0dc (``build/r10d``)
     - tree step
     - -
     - -
     - -
     - -
     - -
     - 1.387, 51.4%; insertion 2.408 / 2.303 ns, skew 0.407 / 0.379 ns, gate passed; 17.4 mW; worst register clock pin slew 111 ps at typical
   * - r10 pilot
     - 8737e76, r09's stages to detailed placement; 7eff0dc (``/var/cache/evb-pilot``)
     - ``make route``, ECO round 0 (round 1 stopped)
     - -0.304 / +1.083 (extracted, ECO round 0)
     - -1.063
     - -0.025 (fast, ECO round 0)
     - 0 (0 of 1,429 long nets detoured)
     - 0 router markers; 2 antenna nets left for the ECO
     - 1.401, 51.7% after routing; tree as r10d
   * - r11
     - 8737e76, empty build folder: synthesis to detailed route at c78daef, ECO onward at af4fabf (``/var/cache/evb-build``)
     - ``make final views timing-final``: ECO in 2 rounds (the second for antennas alone), fill, GDS, views; then ``make signoff`` at 59981aa: SIGNOFF PASS, drc with the kit's extra rules, project checks pass (``runs/r11_antenna_eco.rst``)
     - +0.124 / +1.056 shift (extracted, ECO round 2; signoff slack +0.124)
     - 0
     - +0.030 (fast, shift, ECO round 2; signoff +0.030)
     - 0 (0 of 1,429 long nets detoured)
     - 0 router markers; sign-off antenna passes; LVS passes; DRC passes (8,640 s)
     - 1.403 (signoff); insertion 2.408 / 2.303 ns, skew 0.407 / 0.379 ns at the tree step (gate passed); 50.90 mW on the workload, clock 16.81 mW
