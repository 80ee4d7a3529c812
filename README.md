# Mirror engine

The mirror engine is the cache mirror block of a dual-controller RAID controller. It copies dirty
cache segments to the partner controller over an eight-lane serial link and sends the P, Q and R
parity deltas of each stripe with them, computed over GF(2^8) in four hardened parity lanes of four
512x64 SRAMs each. It is built in IHP SG13G2 at 115 MHz around a black-box link PHY.

![placed top](runs/mirror_engine.place.small.png)

The design has its full RTL, testbench and protocol models, and its RTL is frozen. The parity
lane is routed to GDS, repaired by an ECO round on its routed database, and has had a whole
sign-off run, rebuilt twice from an empty build folder with the same figures (runs G and H).
Run H rebuilt the top with a GDS stand-in for the PHY black box, the scan enable held low in
functional timing, the test-mode net buffered and delay cells at the receive capture
([runs/15](runs/15-top-run-H.rst)), but its detailed route stalled at one lane corner, so the top
has no GDS yet. Neither level is signed off.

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
| lane utilization | 52% | 52.4% placed (1,304.64 x 960.12 um) | [runs/03](runs/03-lane-placement.rst) |
| channels between lanes | at most 60 um | 60 um | `scripts/check_floorplan.tcl` on the placed top |
| placed setup, slow corner, lane | WNS no worse than -0.43 ns | +0.043 ns | [runs/03](runs/03-lane-placement.rst) |
| placed setup, slow corner, top | WNS no worse than -0.43 ns | -0.015 ns, 2 endpoints | [runs/10](runs/10-top-placement-3.rst), run E |
| top setup after the clock tree | met | -0.930 ns at 13 clock-gate enables (open) | [runs/11](runs/11-top-layout.rst) |
| top global route | no overflow | 20 edges over capacity at the north-east lane's corner, run H (none in run G) | [runs/15](runs/15-top-run-H.rst) |
| top timing after global route | met | setup -2.08 ns (`scan_in` ports into link scan flops across clocks; -0.64 ns at the receive FIFO clock-gate enables), hold -0.12 ns slow and -0.01 ns fast, receive capture met, run H (open) | [runs/15](runs/15-top-run-H.rst) |
| lane sign-off | `SIGNOFF PASS` | OPEN: 26 checks pass; setup -0.695 ns, hold -0.030 ns, 26 slew and 34 capacitance pins, listed in `signoff/pending`; the same figures from an empty build, runs G and H | [runs/12](runs/12-lane-eco.rst), [runs/15](runs/15-top-run-H.rst) |
| lane DRC, LVS | clean | clean (sign-off drc and lvs, final layout) | [runs/12](runs/12-lane-eco.rst) |
| lane static IR drop | 1% | passes (sign-off ir, final layout) | [runs/12](runs/12-lane-eco.rst) |
| idle standard-cell power | at most 15% of full load | final lane 40.58% (runs G and H), placed top 31.0% (open) | [runs/14](runs/14-top-run-G.rst), [runs/09](runs/09-own-checks-layout.rst) |
| PHY analog straps | within the DC current limit | 4.0 times the needed width | [runs/09](runs/09-own-checks-layout.rst) |
| scan chains | at most 1,500 flops, all flops | lane 856 and 855, top 18 of at most 1,358 plus the lanes' | [runs/09](runs/09-own-checks-layout.rst) |
| top routing, GDS, flat timing, top sign-off | met | run G: routed, 6 violations after 16 iterations, no GDS, sign-off FAIL (func setup -11.41 ns, hold -1.477 ns, 399 antenna nets, IR 1.83%, drc and lvs not run); run H: 260 violations after iteration 15, iteration 16 stalled, no GDS or sign-off run (open) | [runs/14](runs/14-top-run-G.rst), [runs/15](runs/15-top-run-H.rst) |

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
    make signoff      # every level, then the sign-off command on each, then the own checks
    make parity_lane-eco  # ECO round on the routed lane (flow/eco.tcl), into the flow variant eco
    make outline      # lane and die outline from the final layouts' cell areas
    make route-pictures   # layout pictures of the final levels into runs/

The project's own checks of the layout:

    make scan-shift       # shift a pattern through every chain of each level's final netlist
    make xcheck           # four-state reset check of the top's netlist in Icarus
    make power-top        # idle against workload standard-cell power (power-lane for the lane)
    make supply-current   # the PHY's VDDA and VSSA straps against the DC current limits
    make flat-timing      # the top over the lanes' netlists and parasitics, both modes and corners
    make antenna-strict   # antenna ratios of both GDS, with no diode counted before its metal joins

Each has a target that runs it on its bad input under `tests/cases/` and expects the failure
(`scan-shift-faults`, `xcheck-faults`, `idle-power-bad-input`, `supply-current-bad-input`,
`flat-timing-bad-input`, `antenna-strict-selftest`), and the ECO round refuses a database with an open net
(`eco-bad-input`).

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

- Run H ([runs/15](runs/15-top-run-H.rst)) rebuilt both levels from an empty build folder. The
  lane repeated exactly, and so did the top's route stage when it ran again in a second session.
  Global route left 20 edges over capacity in one window at the north-east lane's south-east
  corner, and detailed route had 260 violations after iteration 15, 205 of them in a 25 um square
  at that corner. Iteration 16 then stalled on one core in both sessions, so the top has no
  routed database, GDS, sign-off run, flat timing or own checks of its layout from run H. The
  route stage now ends after iteration 15. Run G's top sign-off misses (runs/14) stand.
- After global route the top misses setup by 2.08 ns on paths from the `scan_in` ports on the west
  edge to the first scan flops of chains in the link, which cross into the link clocks against the
  8.0 ns bound. Without those ports a scratch session reads -0.64 ns, at the receive FIFO's entry
  clock-gate enables. Hold misses by 0.12 ns at register-port inputs (slow) and 0.01 ns at output
  ports (fast). In shift mode the link's registers get the scan clock 5.5 ns after the core's, and
  hold on the link crossings' data pins misses by 5.0 ns (runs/15).
- The top is still 4,107.84 x 2,567.46 um around the lane's earlier 1,304.64 um width, not
  the frozen outline below.
- The top synthesizes to 77,614 cells, nearly four times the plan, most of it FIFO storage in
  flip-flops.
- The lane's final layout is the ECO round's on the routed lane (`make parity_lane-eco`,
  [runs/12](runs/12-lane-eco.rst)). It misses setup by 0.695 ns at sign-off (-1.859 ns before
  the round) and hold by 0.030 ns at six SRAM data inputs, with 26 slew and 34 capacitance pins
  left at the slow corner and five SRAM outputs over their 64 fF limit at the fast one.
- Idle power is 40.58% in the final lane and 31.0% at the placed top against 15%.
- The lane's timing views are written from constraints that give every input, the clock
  included, a driving cell, so each arc carries that cell's delay and the top reads hold from
  the lane more kindly than flat timing will.
- The commit-retention reset is `core_rst_n | tx_rst_n` from two domains
  (`rtl/mirror_link.sv`). If the core reset is released on the edge where the transmit reset is
  asserted, the OR can pulse low and clear the commit number. Sign-off does not judge
  reset-domain crossings, and no testbench run drives that case.
- `make signoff` has not run to its end from a clean checkout. Runs G and H ran its steps target
  by target from an empty build folder. `signoff/pending` lists the open items with their
  figures.
