# Mirror engine

The mirror engine is the cache mirror block of a dual-controller RAID controller. It copies dirty
cache segments to the partner controller over an eight-lane serial link and sends the P, Q and R
parity deltas of each stripe with them, computed over GF(2^8) in four hardened parity lanes of four
512x64 SRAMs each. It is built in IHP SG13G2 at 115 MHz around a black-box link PHY.

![routed top](runs/mirror_engine.route.small.png)

The design has its full RTL, testbench and protocol models, and its RTL is frozen. The parity
lane is routed to GDS, repaired by an ECO round on its routed database, and has had a whole
sign-off run, rebuilt twice from an empty build folder with the same figures (runs G and H).
Run H's top is routed to a GDS with 260 routing violations left at one lane corner, and has had
a complete sign-off run and the project's own checks ([runs/16](runs/16-top-run-H-final.rst),
[runs/17](runs/17-top-signoff-and-gcell-trial.rst)). Neither level is signed off.

The flow in this repository is one step past the recorded layouts: the lane at the frozen
outline, the ECO round's antenna diodes and repair margins, the lane's views without the clock
port's driving cell, the lanes set on the gcell grid, and the link clock muxes held beside the
PHY with buffered trunks. It has built the lane to its repaired layout (setup -0.517 ns at
sign-off) and a trial top through global route with no overflow, setup -1.07 ns and hold
-0.29 ns ([runs/17](runs/17-top-signoff-and-gcell-trial.rst),
[runs/18](runs/18-clock-mux-and-eco-margins.rst)). The layouts, pictures and figures below are
run H's, made by commit 116545b's flow, unless a row names a later run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| steady-state core cycles per full stripe | at most 900 | 897 | `make sim`, workload ([runs/02](runs/02-workload-throughput.rst)) |
| testbench runs | all pass | 12 of 12, 13 s | `make sim` |
| line and branch coverage | at least 90% | 100% and 100% at both levels | `signoff run ... --only coverage` |
| mutants caught, all modules / control | 85% / 70% | top 28 of 30 / 18 of 20, lane 28 of 30 / 19 of 20 | `make test` (CI) |
| protocol models | no error, no deadlock | pass, 66.5 M and 37.7 M states | `make model` ([model/README.rst](model/README.rst)) |
| lane cells | about 13,500 | 17,089 synthesized, 21,475 routed | [runs/01](runs/01-first-synthesis.rst), [runs/08](runs/08-lane-route.rst) |
| top cells | about 20,000 (limit 40,000) | 77,614 synthesized, 92,726 placed (open) | [runs/10](runs/10-top-placement-3.rst), run E |
| lane utilization | 52% | 53.4% of 608,743 um2 outside the banks and halos in the final lane at the frozen 1,361.76 x 960.12 um, tree, repairs and the ECO round in; 52.4% placed on the earlier 1,304.64 um width | `make check-lane-utilization` ([runs/19](runs/19-clean-checkout-signoff.rst)), [runs/03](runs/03-lane-placement.rst) |
| channels between lanes | at most 60 um | 60 um | `scripts/check_floorplan.tcl` on the placed top |
| placed setup, slow corner, lane | WNS no worse than -0.43 ns | +0.043 ns | [runs/03](runs/03-lane-placement.rst) |
| placed setup, slow corner, top | WNS no worse than -0.43 ns | -0.015 ns, 2 endpoints | [runs/10](runs/10-top-placement-3.rst), run E |
| top setup after the clock tree | met | -0.930 ns at 13 clock-gate enables (open) | [runs/11](runs/11-top-layout.rst) |
| top global route | no overflow | 20 edges over capacity at the north-east lane's corner, run H (none in run G); none in the trial tops on the gcell-aligned floorplan; with the link clock muxes held beside the PHY and their trunks buffered, setup -1.07 ns and hold -0.29 ns there (open) | [runs/15](runs/15-top-run-H.rst), [runs/17](runs/17-top-signoff-and-gcell-trial.rst), [runs/18](runs/18-clock-mux-and-eco-margins.rst) |
| top timing after global route | met | setup -2.08 ns (`scan_in` ports into link scan flops across clocks; -0.64 ns at the receive FIFO clock-gate enables), hold -0.12 ns slow and -0.01 ns fast, receive capture met, run H (open) | [runs/15](runs/15-top-run-H.rst) |
| lane sign-off | `SIGNOFF PASS` | OPEN, recorded: 24 groups pass; setup -0.517 ns (207 of 5,467 endpoints), hold +0.002 ns, 20 slew and 8 capacitance pins, one clock pin at 175 ps against 150 (`coef_r[0]`, 689 um from its leaf buffer), listed in `signoff/pending` | clean-checkout `make signoff` ([runs/19](runs/19-clean-checkout-signoff.rst)) |
| lane DRC, LVS | clean | clean (sign-off drc, 862 rules, and lvs, final layout) | [runs/19](runs/19-clean-checkout-signoff.rst) |
| lane static IR drop | 1% | VSS 0.061%, VDD 0.032% (sign-off ir, final layout) | [runs/19](runs/19-clean-checkout-signoff.rst) |
| idle standard-cell power | at most 15% of full load | final lane 40.58% (runs G and H), final top 47.09% (run H) (open) | [runs/14](runs/14-top-run-G.rst), [runs/16](runs/16-top-run-H-final.rst) |
| PHY analog straps | within the DC current limit | final top: 4.0 times the needed width, 3.84 at the PHY's VDD and VSS pieces (run H) | `make supply-current`, [runs/16](runs/16-top-run-H-final.rst) |
| scan chains | at most 1,500 flops, all flops | final top 26 chains of at most 1,392, 25,049 flops, every chain shifts (run H) | `make scan-shift`, [runs/16](runs/16-top-run-H-final.rst) |
| top routing and GDS | no violation | run H: GDS with 260 violations after iteration 15; at sign-off 248 (210 short, 38 spacing), 231 of them at the north-east lane's corner (open); the flow's trial top: detailed route with 0 violations after 14 iterations, no GDS yet | [runs/16](runs/16-top-run-H-final.rst), [runs/18](runs/18-clock-mux-and-eco-margins.rst) |
| top sign-off | `SIGNOFF PASS` | run H, complete run with `--record`: OPEN, 19 groups pass; open: routing (248), drc (25 Metal spacing markers at the east lanes' corners), lvs (9 shorts), antenna (375 nets), ir (1.83%), parasitics (33 serial nets), slack (func setup -2.584 ns from `scan_in`, func hold -0.376 ns, shift hold -5.205 ns), clocks, electrical, size and levels | [runs/16](runs/16-top-run-H-final.rst), [runs/17](runs/17-top-signoff-and-gcell-trial.rst) |
| top DRC, LVS | clean | run H: drc 25 markers (M2.b 9, M3.b 1, M4.b 13, M5.b 2), lvs 9 shorts (open) | [runs/17](runs/17-top-signoff-and-gcell-trial.rst) |
| flat timing across the levels | met | run H: func setup -2.380 ns, hold -0.375 ns slow and -0.144 ns fast, shift hold -5.208 ns; PHY interface and receive capture met at both corners (open) | `make flat-timing`, [runs/16](runs/16-top-run-H-final.rst) |
| antenna ratios, strict reading | at most 200 | run H: lane 14 SRAM input gates, worst 249.2; top 901 gates, worst 1,064.4 (open) | `make antenna-strict`, [runs/16](runs/16-top-run-H-final.rst) |

## RTL freeze

The RTL is frozen from this landing on. A change to `rtl/` now needs a reason from a report,
a review or a failing test, and the record of the run that follows names it.

The outline at freeze comes from the measured standard-cell areas (`make outline`, tree, repair,
tie and antenna cells in, fill and decap out) by the floorplans' own rules: the lane's width at
52% utilization beside its four banks, and the die at 1.6:1 around the top's cells at 55%, the
four lanes with their halos and the PHY with its keep-out.

| level | standard-cell area | outline |
|---|---|---|
| `parity_lane` | 316,078 um2 (final lane, runs/12) | 1,361.76 x 960.12 um |
| `mirror_engine` | 2,580,891 um2 (globally routed top, run F, runs/13) | 4,151.52 x 2,594.76 um, 10.772 mm2 |

So the die's goal is `die_area_um2` = 10,772,198. The layouts in `runs/` are still on the
earlier outline (lane 1,304.64 x 960.12 um, die 4,043.04 x 2,526.72 um), drawn from the placed
lane's area.

## Building

    make sim          # the twelve testbench runs in Verilator
    make model        # the Murphi models (rumur, outside CI, about 7 minutes)
    make test         # what CI runs (.ci/run), about 12 minutes on 8 cores
    make place        # both levels through placement; make cts, route, final follow
    make pictures     # layout pictures of the placed levels into runs/
    make signoff      # every level, the sign-off command on each and the own checks, then a summary
    make parity_lane-eco  # ECO round on the routed lane (flow/eco.tcl), into the flow variant eco
    make outline      # lane and die outline from the final layouts' cell areas
    make route-pictures   # layout pictures of the final levels into runs/

The project's own checks of the layout:

    make check-lane-utilization  # the lane's utilization by the plan's definition, final layout
    make scan-shift       # shift a pattern through every chain of each level's final netlist
    make xcheck           # four-state reset check of the top's netlist in Icarus
    make power-top        # idle against workload standard-cell power (power-lane for the lane)
    make supply-current   # the PHY's VDDA and VSSA straps against the DC current limits
    make flat-timing      # the top over the lanes' netlists and parasitics, both modes and corners
    make antenna-strict   # antenna ratios of both GDS, with no diode counted before its metal joins

Each has a target that runs it on its bad input under `tests/cases/` and expects the failure
(`scan-shift-faults`, `xcheck-faults`, `idle-power-bad-input`, `supply-current-bad-input`,
`flat-timing-bad-input`, `antenna-strict-selftest`), and the ECO round refuses a database with an open net
(`eco-bad-input`). The script that writes the constraints of the lane's views refuses constraints
without a driving cell on the clock port (`views-sdc-bad-input`, in CI). `scripts/grt_slack.tcl`
prints a globally routed level's worst slacks, for judging a trial at that stage.

`make signoff` runs the lane's sign-off and its own checks as soon as the lane's ECO round is
done, beside the top's layout, and the top's sign-off beside its own checks once the top is
final. Each step leaves its exit status in `build/signoff_status/`, and `make signoff-summary`
lists them: a step without a status counts as failed, and the target fails if any step did.

`build/` holds every result and is not part of the repository.

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), rumur for `make model`, and `signoff`, the
sign-off command that judges each level against `signoff/NAME.limits.toml`. Only a `SIGNOFF PASS`
from it is a sign-off. The project's own scripts (`scripts/check_floorplan.tcl`,
`flow/flow_checks.tcl` and the checks above) cover the floorplan and scan targets, the flow's
constraint, macro and supply checks, scan shift, reset values, idle power, strap current and flat
timing across the levels, and antenna ratios where a driver joins only through a higher metal, which the command does not make. Icarus Verilog runs `make xcheck`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mirror_engine_pkg.sv` holds `SOURCES` |
| `tb/` | top-level testbench, reference model, PHY and partner models |
| `model/` | Murphi models of the link messages and of the scheduler pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `mk/` | flow settings and Tcl hooks by level and stage |
| `views/` | PHY LEF and Liberty, generated by `views/make_phy_views.py` |
| `signoff/` | sign-off configuration and locked limits of each level, open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table, run records and layout pictures |

## Open

- Run H's top ([runs/16](runs/16-top-run-H-final.rst)) is routed with 260 violations left after
  detailed-route iteration 15, 205 of them in a 25 um square at the north-east lane's south-east
  corner, where global route already had its 20 edges over capacity. The lane's east edge ends
  0.48 um short of the 7.2 um gcell grid there. The flow now sets the lanes' edges against that
  grid, and the trial top's global route had no overflow; it has not been routed in detail.
- Its sign-off run fails in routing, lvs, antenna, ir, parasitics, slack, clocks and electrical.
  Functional setup misses by 2.584 ns on hops from the `scan_in` ports on the west edge into the
  link's first scan flops, which the functional constraints bound at 8.0 ns as crossings, and
  functional hold by 0.376 ns in the receive path. In shift mode the link's registers get the
  scan clock about 5 ns after the core's (port skew 4.342 ns), so hold on the link crossings'
  data pins misses by 5.2 ns. The kit's scan flop checks its D pin whatever SCE is.
- Run H's top is still 4,107.84 x 2,567.46 um around the lane's earlier 1,304.64 um width. The
  flow now builds the frozen outline below, which only the trial top has reached, to global route.
- The top synthesizes to 77,614 cells, nearly four times the plan, most of it FIFO storage in
  flip-flops.
- The lane's final layout is the ECO round's on the routed lane (`make parity_lane-eco`,
  [runs/12](runs/12-lane-eco.rst)). It misses setup by 0.695 ns at sign-off (-1.859 ns before
  the round) and hold by 0.030 ns at six SRAM data inputs, with 26 slew and 34 capacitance pins
  left at the slow corner and five SRAM outputs over their 64 fF limit at the fast one.
- The lane at the frozen width, with a diode at each SRAM input that a signal drives, routes
  clean in the repository's flow. Its ECO round takes the diodes out for its repair and puts
  them back at the pins, and repairs slew and capacitance with margins for the routes that its
  estimates leave out: setup after the round -0.520 ns (against -1.642 ns without the margins),
  and at sign-off (not recorded) setup -0.517 ns, hold met, 20 slew and 8 capacitance pins, and
  one clock pin at 175 ps against 150 ps at the typical corner, which the round itself slowed
  and which was not traced ([runs/18](runs/18-clock-mux-and-eco-margins.rst)).
- The tree builder moved the receive clock mux about 800 um from the PHY's pin towards its
  sinks, and the trial top of runs/17 missed setup by 3.21 ns and hold by 3.13 ns at global
  route. The muxes are now held where placement put them, beside the PHY, and their trunks to
  the trees get a buffer every 300 um: at global route setup -1.07 ns, hold -0.29 ns, recovery
  met, no overflow ([runs/18](runs/18-clock-mux-and-eco-margins.rst)). That trial top then
  routed in detail with no violation after 14 iterations in 1.5 hours at 10 threads (run H: 260
  left after 15 iterations in 3 h 40 min); it was not extracted, timed or streamed. The
  clean-checkout run's top, on the lane with the ECO round's margins, reached global route with
  no overflow, setup -0.44 ns and hold -0.35 ns.
- Idle power is 40.58% in the final lane and 47.09% at the final top against 15%.
- Run H's lane views were written from constraints with a driving cell on the clock port, so
  their arcs carry that cell's delay. The flow now writes them without it
  (`scripts/views_sdc.sh`); no top has been timed on such views yet.
- The commit-retention reset is `core_rst_n | tx_rst_n` from two domains
  (`rtl/mirror_link.sv`). If the core reset is released on the edge where the transmit reset is
  asserted, the OR can pulse low and clear the commit number. Sign-off does not judge
  reset-domain crossings, and no testbench run drives that case.
- `make signoff` has not run to its end from a clean checkout. A run of it from a fresh clone
  and an empty build folder started on commit 7f6fc79 ([runs/18](runs/18-clock-mux-and-eco-margins.rst));
  the lane takes about an hour at 4 threads and repeats bit for bit, the top about five hours to
  GDS at 12 threads and its sign-off an hour and a half. Runs G and H ran its steps target by
  target from an empty build folder, on commit 116545b's flow and before it. `signoff/pending`
  lists the open items with their figures.
