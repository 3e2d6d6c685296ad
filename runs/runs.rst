Runs
====

Every run that decided something, failed ones too. Figures at SS with 5% OCV
unless a column says otherwise. Cells are standard cells plus the ten macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS FF (ps)
     - Overflow
     - DRC
     - Record
   * - synth-lanes2
     - bc4b7a8, LANES 2
     - synthesis
     - 57,768
     - 23,588
     - met at the estimate
     - 0
     - not run
     - not run
     - not run
     - :doc:`001_cell_count`
   * - synth-lanes3
     - bc4b7a8, LANES 3
     - synthesis
     - 62,722
     - 24,328
     - met at the estimate
     - 0
     - not run
     - not run
     - not run
     - :doc:`001_cell_count`
   * - synth-lanes4
     - bc4b7a8, LANES 4
     - synthesis
     - 68,179
     - 25,065
     - met at the estimate
     - 0
     - not run
     - not run
     - not run
     - :doc:`001_cell_count`
   * - place-1
     - 1e28205 (LANES 2)
     - detailed placement
     - 63,829
     - 10,690
     - +47.7 (ideal clocks)
     - 0
     - -12.7 (before the tree)
     - 0.099 at global placement
     - not run
     - :doc:`002_placement`
   * - route-0
     - 1e28205 with the clock stages then in work
     - routed, GDS
     - 74,820
     - 11,615
     - +61 (openroad, extracted)
     - 0
     - -7.4 on 10 scan inputs
     - 83 edges at global route
     - 8
     - :doc:`003_clock_and_route`
   * - route-1
     - 2b5fc7f (back-to-back gap)
     - routed, GDS, full sign-off ``full1``
     - 70,875
     - 11,315
     - -12.6 (sign-off, func SS)
     - -18.1
     - +7.2 func, +1.2 shift
     - 65 edges at global route
     - 0
     - :doc:`004_first_signoff`
   * - route-2
     - fa23328 (macro taps below the muxes, timing ECO)
     - routed, ECO, GDS, full sign-off ``full2``
     - 70,445
     - 11,289
     - +47.1 (ECO summary)
     - 0
     - +7.8 func, -2.3 shift (ECO summary)
     - 65 edges at global route
     - 0
     - :doc:`005_second_signoff`
   * - route-3
     - scripts between e6a7cae and ab70001 (SPEF read back, no tap on the
       mux net)
     - routed, ECO, GDS, clock check
     - 70,134
     - 11,259
     - +61.9 (ECO summary)
     - 0
     - +10.0 func, +6.3 shift (ECO summary)
     - not read
     - 0
     - :doc:`006_clock_and_closure`
   * - route-4
     - ab70001 (macro root buffer), four layout threads
     - routed, ECO, GDS, views, clock check
     - 70,182
     - 11,272
     - +88.9 (ECO summary)
     - 0
     - +10.0 func, +5.2 shift (ECO summary)
     - not read
     - 0
     - :doc:`006_clock_and_closure`
   * - route-5
     - aac83b1 (stronger taps), eight layout threads
     - routed, ECO, GDS, views, clock check, sign-off slack, electrical,
       clocks, routing
     - 70,202
     - 11,272
     - +80.0 (sign-off, func SS)
     - 0
     - +8.3 func, +5.9 shift (sign-off)
     - 75 edges at global route
     - 0
     - :doc:`006_clock_and_closure`
   * - closure
     - c478ab6, clean checkout
     - routed, ECO, GDS, views, whole sign-off (SIGNOFF PASS) and project
       checks
     - 70,202
     - 11,272
     - +80.0 (sign-off, func SS)
     - 0
     - +8.3 func, +5.9 shift (sign-off)
     - not read
     - 0
     - :doc:`007_closure`
   * - release
     - 1e3f9d6, clean checkout (release 1.0)
     - routed, ECO, GDS, views, whole sign-off (SIGNOFF PASS), release bars
       (SIGNOFF PASS), project checks, views check
     - 70,202
     - 11,272
     - +80.0 (sign-off, func SS)
     - 0
     - +8.3 func, +5.9 shift (sign-off)
     - not read
     - 0
     - :doc:`008_release`
   * - throughput
     - dd95011, LANES 2, 3 and 4
     - RTL simulation of the workload with counters
     - not run
     - not run
     - 12.0 / 8.84 / 8.80 cycles a chunk
     - not run
     - not run
     - not run
     - not run
     - :doc:`009_throughput`
   * - grades-1
     - 5ad6ad1, both grades
     - three lanes routed, ECO, GDS; two lanes stopped in the clock stage
       (copied mux)
     - not read
     - not read
     - +46.5 three lanes (ECO summary)
     - 0
     - +10.1 func, -32.6 shift three lanes (ECO summary)
     - not read
     - 0
     - :doc:`010_grades`
   * - grades-2
     - 5ad6ad1 and the mux kept whole, both grades
     - routed, ECO, GDS, sign-off timing and electrical
     - not read
     - not read
     - +48.1 / +40.9 (sign-off, func SS)
     - 0
     - +9.3 / +8.5 func, +2.6 / +4.2 shift (sign-off)
     - not read
     - 0
     - :doc:`010_grades`
   * - grades-3
     - c2bb23f, both grades
     - routed, ECO, GDS, sign-off timing and electrical, clock, floorplan
       and budget checks
     - 70,969 / 79,725
     - not read
     - +61.7 / +21.4 (sign-off, func SS)
     - 0
     - +10.4 / +10.5 func and shift (sign-off)
     - not read
     - 0
     - :doc:`010_grades`
   * - grades-4
     - c5fe224 and a later tap for early branches, both grades
     - routed, ECO, GDS, clock check (fails at FF)
     - not read
     - not read
     - not kept
     - not kept
     - not kept
     - not read
     - 0
     - :doc:`010_grades`
   * - grades-5
     - 7bd275c, both grades
     - routed, ECO, GDS, clock check (passes)
     - not read
     - not read
     - +50.9 / +25.1 (ECO summary)
     - 0
     - +10.9 / +11.8 func (ECO summary)
     - not read
     - 0
     - :doc:`010_grades`
   * - release-1.1
     - 7bd275c, clean checkout (release 1.1), both grades
     - routed, ECO, GDS, views, project checks (views check fails), whole
       sign-off with --record and with --release (SIGNOFF PASS each)
     - 70,971 / 79,642
     - 11,513 / 12,667
     - +61.7 / +25.2 (sign-off, func SS)
     - 0
     - +10.0 / +10.5 func, +10.2 / +10.5 shift (sign-off)
     - not read
     - 0
     - :doc:`011_release`
   * - views-raise
     - 82ba4fd, release 1.1 layouts of 7bd275c, both grades
     - views and views check only (passes; the setup shortfall traced to the
       full adder's CON to SN arc)
     - 70,971 / 79,642
     - 11,513 / 12,667
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`012_views`
   * - release-1.1b
     - 82ba4fd, clean checkout, both grades
     - routed, ECO, GDS, views, sign-off with --release (SIGNOFF PASS each),
       every project check passes
     - 70,971 / 79,642
     - 11,513 / 12,667
     - +61.7 / +25.2 (sign-off, func SS)
     - 0
     - +10.0 / +10.5 func, +10.2 / +10.5 shift (sign-off)
     - not read
     - 0
     - :doc:`013_release`
   * - early-launch
     - daae9fb and be04cdd, LANES 2, 3 and 4
     - RTL simulation of the workload with counters; synthesis of both
       grades; sign-off lock, design and bench of both grades (PASS each)
     - 58,683 / 66,895 (synthesis)
     - 23,692 / 24,827 (synthesis)
     - 12.00 / 8.40 / 8.23 cycles a chunk
     - not run
     - not run
     - not run
     - not run
     - :doc:`015_early_launch`
   * - lanes4-first
     - deeb8d6, LANES 4, first outline
     - routed, GDS; sign-off slack, electrical and clocks pass
     - 85,476
     - 53,233 (die)
     - +69.9 (sign-off, func SS)
     - 0
     - +10.5 func, +10.5 shift (sign-off)
     - 99 at global route
     - 0
     - :doc:`016_four_lane_first`
   * - signoff-memory
     - 31b254d, LANES 3
     - whole sign-off, SIGNOFF PASS, 23.9 GB peak at eight threads
     - 79,642
     - 51,666 (die)
     - +25.2 (sign-off, func SS)
     - 0
     - +10.5 func (sign-off)
     - not read
     - 0
     - :doc:`016_four_lane_first`
   * - clock-1
     - 31b254d and c2bb23f, three lanes
     - routed, ECO, GDS, clock check (341.1 and 371.4 ps insertion)
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
     - not read
     - :doc:`014_clock_tree`
   * - clock-2
     - 248fa53 (branches on the macro root), both grades; c2bb23f with the
       same fix, three lanes
     - routed, ECO, GDS, clock check, sign-off slack and electrical
     - not read
     - not read
     - +66.9 / +25.0 (sign-off, func SS)
     - 0
     - +8.9 / +11.0 func, +10.2 / +11.0 shift (sign-off)
     - not read
     - 0
     - :doc:`014_clock_tree`
   * - clock-3
     - 248fa53 with SLVT clock mux and gates, both grades
     - routed, ECO, GDS, clock check (two lanes fails on outq3), three
       lanes sign-off slack and electrical
     - not read
     - not read
     - +36.5 three lanes (sign-off, func SS)
     - 0
     - +10.6 func, +10.6 shift three lanes (sign-off)
     - not read
     - 0
     - :doc:`014_clock_tree`
   * - clock-4
     - b807a13 (SLVT clock mux), both grades
     - routed, ECO, GDS, clock check, two lanes sign-off slack and electrical
     - not read
     - not read
     - +37.1 two lanes (sign-off, func SS)
     - 0
     - +10.9 func, +7.8 shift two lanes (sign-off)
     - not read
     - 0
     - :doc:`014_clock_tree`
   * - clock-4b
     - fc7f045 (port-fed hold margin), both grades
     - ECO, GDS, clock check, sign-off slack and electrical
     - not read
     - not read
     - +37.1 / +18.7 (sign-off, func SS)
     - 0
     - +10.9 / +10.6 func, +11.0 / +10.6 shift (sign-off)
     - not read
     - 0
     - :doc:`014_clock_tree`
   * - port-paths
     - 8905e1e (31b254d before), both grades, 4 layout threads
     - routed, ECO; port paths, floorplan check, equivalence, bench with
       lock and design, bench with probes, checks beside the bench
     - 71,748 / 79,709
     - 11,471 / 12,669
     - +80.5 / +44.6 (final report, func SS)
     - 0
     - +11.7 / +10.9 func (final report)
     - not read
     - not read
     - :doc:`017_port_paths`
   * - closure-1
     - f6678a6, three grades
     - routed; electrical failed at three lanes (d2d mux slew 0.364 ns)
     - 81,026 (three lanes)
     - 51,666 (die)
     - +72.7 (three lanes, sign-off)
     - 0
     - +10.3 func (sign-off)
     - not read
     - 0
     - :doc:`018_closure`
   * - closure-2
     - 12e3fec, three grades
     - routed; shift output hold -13.4 ps at three lanes, queue 3 branch 17 ps off plan at two
     - not read
     - not read
     - +48.1 (three lanes)
     - 0
     - -13.4 shift SS (three lanes)
     - not read
     - 0
     - :doc:`018_closure`
   * - record-1.2
     - 49b5f7e scripts (75c78ec), three grades
     - routed, GDS, views, whole sign-off with --record: PASS / PASS / OPEN (four-lane goal)
     - 71,648 / 81,026 / 86,856
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +46.0 / +58.8 (sign-off, func SS)
     - 0
     - +10.5 / +10.6 / +10.9 func FF (sign-off)
     - not read
     - 0
     - :doc:`018_closure`
   * - release-1.2
     - 6ecc572, three grades, clean checkout
     - routed, GDS, views, whole sign-off with --release: PASS / PASS / FAIL on the four-lane goal (OPEN without the release bars)
     - 71,648 / 81,026 / 86,856
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +46.0 / +58.8 (sign-off, func SS)
     - 0
     - +10.5 / +10.6 / +10.9 func FF (sign-off)
     - not read
     - 0
     - :doc:`019_release`
   * - keepout-fence-lanes4
     - d64fb77, four lanes, not release 1.2's layout
     - routed, final timing of the flow
     - 87,515
     - 53,392 (die)
     - +69.0 (flow, SS)
     - 0
     - +10.5 (flow, FF)
     - not read
     - 0
     - :doc:`020_keepout_fence`
   * - eco1-signatures-256
     - the first ECO, with 256 even random bits, three grades
     - routed ECO; sign-off equiv FAIL at two lanes (one register of the cull test)
     - 747 added at two lanes (frozen check)
     - 49,348 (die)
     - +83.9 (flow, SS)
     - 0
     - +11.9 (flow, FF)
     - not read
     - 0
     - :doc:`021_cull_eco`
   * - eco1
     - b6e8a6d, three grades
     - routed ECO; sign-off equiv and frozen PASS on all three
     - 72,407 / 81,892 / 87,561
     - 49,348 / 51,666 / 53,392 (die)
     - +83.9 / +35.7 / +65.1 (flow, SS)
     - 0
     - +11.9 / +6.2 / +12.0 (flow, FF)
     - not read
     - 0
     - :doc:`021_cull_eco`
   * - eco1-hold-12
     - the ECO's own hold step at 12 ps, launch side, three grades
     - routed ECO; sign-off slack and frozen PASS
     - 761 / 870 / 707 added (frozen check)
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +46.5 / +58.5 (sign-off, SS)
     - 0
     - +10.8 / +10.5 / +10.9 (sign-off, FF)
     - not read
     - 0
     - :doc:`022_eco_hold`
   * - eco1-hold-leaves
     - as eco1-hold-12, new sinks off leaves that clock a gate
     - routed ECO; sign-off slack and frozen PASS
     - 679 / 774 / 683 added (frozen check)
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +46.0 / +57.1 (sign-off, SS)
     - 0
     - +9.3 / +9.5 / +10.9 (sign-off, FF)
     - not read
     - 0
     - :doc:`022_eco_hold`
   * - eco1-hold-14
     - 34a068f, the step at 14 ps with the registers of every leaf that gained a sink
     - routed ECO; sign-off slack and frozen PASS
     - 736 / 843 / 723 added (frozen check)
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +46.0 / +57.9 (sign-off, SS)
     - 0
     - +10.5 / +10.6 / +10.9 (sign-off, FF)
     - not read
     - 0
     - :doc:`022_eco_hold`
   * - eco1-spare-reach
     - a60fe45, a spare flop only where a leaf without gates lies within 32.4 um
     - routed ECO; sign-off slack, clocks, ir and frozen PASS
     - 718 / 789 / 723 added (frozen check)
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +46.0 / +57.9 (sign-off, SS)
     - 0
     - +10.5 / +10.6 / +10.9 (sign-off, FF)
     - not read
     - not run
     - :doc:`023_release`
   * - eco1-record
     - ce07634, three ECO'd grades, clean clone, one at a time at 8 threads
     - whole sign-off with --record: PASS / PASS / FAIL on electrical (a cull flop's SI slew, 384 ps against 320) and OPEN on the four-lane goal
     - 72,365 / 81,813 / 87,577 placed
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +46.0 / +57.9 (sign-off, func SS)
     - 0
     - +10.5 / +10.6 / +10.9 (sign-off, FF, both modes)
     - not read
     - 0
     - :doc:`024_release`
   * - eco1-slew
     - 585966b, the ECO's loads on a net over a slew limit behind a buffer
     - ECO again on the same build; four-lane record run: OPEN on the goal alone (28 passed); two and three lanes unchanged byte for byte
     - 87,578 placed (four lanes)
     - 53,392 (die)
     - +57.9 (sign-off, func SS)
     - 0
     - +10.9 (sign-off, FF, both modes)
     - not read
     - 0
     - :doc:`024_release`
   * - release-1.3
     - 011ed41, three ECO'd grades, clean clone, HOME empty
     - make signoff with --release: PASS / PASS / FAIL on the four-lane goal alone; every project check passes
     - 72,365 / 81,813 / 87,578 placed
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +46.0 / +57.9 (sign-off, func SS)
     - 0
     - +10.5 / +10.6 / +10.9 (sign-off, FF, both modes)
     - not read
     - 0
     - :doc:`024_release`
   * - ci-disk
     - fbd0b93, CI with about 12 GB free on the disk
     - CI: 58 of 63 passed, the last five failed; the same commit with 80 GB free: 63 of 63 in 1,385 s
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`025_ci_disk`
   * - clock-members
     - 999f5e6, the clock check on the rebuilt bases and on a planted late issue-loop flop
     - the bases pass the member check at SS, TT and FF; the planted flop (+54.3 ps) fails it, and the mean-only check passed it
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`026_credit_clock`
   * - record-1.4
     - d6be8a3, the three ECO'd grades with the credit mend, --record
     - PASS / PASS / OPEN on the four-lane goal alone
     - 72,354 / 81,827 / 87,579 placed
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +45.9 / +57.2 (sign-off, func SS)
     - 0
     - +10.5 / +10.6 / +10.9 (sign-off, FF, both modes)
     - not read
     - 0
     - :doc:`026_credit_clock`
   * - release-1.4
     - eaf7931, three ECO'd grades, clean clone, HOME empty
     - make signoff with --release: PASS / PASS / FAIL on the four-lane goal alone; every project check passes
     - 72,354 / 81,827 / 87,579 placed
     - 49,348 / 51,666 / 53,392 (die)
     - +90.2 / +45.9 / +57.2 (sign-off, func SS)
     - 0
     - +10.5 / +10.6 / +10.9 (sign-off, FF, both modes)
     - not read
     - 0
     - :doc:`027_release`
