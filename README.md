# Mirror engine

The mirror engine is the cache mirror block of a dual-controller RAID controller. It copies dirty
cache segments to the partner controller over an eight-lane serial link and sends the P, Q and R
parity deltas of each stripe with them, computed over GF(2^8) in four hardened parity lanes of four
512x64 SRAMs each. It is built in IHP SG13G2 at 115 MHz around a black-box link PHY.

![routed top](runs/mirror_engine.route.small.png)

The design has its full RTL, testbench and protocol models, and its RTL is frozen. `make signoff`
has run to its end from a fresh clone with an empty build folder (commit 186c0a0,
[runs/19](runs/19-clean-checkout-signoff.rst)): both levels from synthesis to GDS, the sign-off
command on each with `--record`, and the project's own checks, in 5 hours 39 minutes. The parity lane routes
clean and is repaired by an ECO round on its routed database; its sign-off run is OPEN, with
setup, slew and one clock pin on `signoff/pending`. The top is routed to a GDS with 31 violations
left beside the PHY's receive data pins; its sign-off run fails in crossings (a scan lockup latch
behind a synchronizer's first stage, which the flow's stitching avoids since commit 4c1d847) and
has routing, lvs, drc (2 Metal2 spacing markers there), antenna, ir, parasitics, slack, clocks, electrical and size open.
Neither level is signed off. The layouts, pictures and figures below are runs/19's unless a row
names another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| steady-state core cycles per full stripe | at most 900 | 897 | `make sim`, workload ([runs/02](runs/02-workload-throughput.rst)) |
| testbench runs | all pass | 12 of 12, 13 s | `make sim` |
| line and branch coverage | at least 90% | 100% and 100% at both levels | `signoff run ... --only coverage` |
| mutants caught, all modules / control | 85% / 70% | top 28 of 30 / 18 of 20, lane 28 of 30 / 19 of 20 | `make test` (CI) |
| protocol models | no error, no deadlock | pass, 66.5 M and 37.7 M states | `make model` ([model/README.rst](model/README.rst)) |
| lane cells | about 13,500 | 17,089 synthesized, 21,475 routed | [runs/01](runs/01-first-synthesis.rst), [runs/08](runs/08-lane-route.rst) |
| top cells | about 20,000 (limit 40,000) | 77,614 synthesized, 72,592 at sign-off without buffers and ties (open) | [runs/10](runs/10-top-placement-3.rst), [runs/19](runs/19-clean-checkout-signoff.rst) |
| lane utilization | 52% | 53.4% of 608,743 um2 outside the banks and halos in the final lane at the frozen 1,361.76 x 960.12 um, tree, repairs and the ECO round in; 52.4% placed on the earlier 1,304.64 um width | `make check-lane-utilization` ([runs/19](runs/19-clean-checkout-signoff.rst)), [runs/03](runs/03-lane-placement.rst) |
| channels between lanes | at most 60 um | 60 um | `scripts/check_floorplan.tcl` on the placed top |
| placed setup, slow corner, lane | WNS no worse than -0.43 ns | +0.043 ns | [runs/03](runs/03-lane-placement.rst) |
| placed setup, slow corner, top | WNS no worse than -0.43 ns | -0.015 ns, 2 endpoints | [runs/10](runs/10-top-placement-3.rst), run E |
| top setup after the clock tree | met | +0.007 ns after the tree stage's repair (hold repair then left -1.338 ns at the receive capture registers for the delay cells of global route) | [runs/19](runs/19-clean-checkout-signoff.rst) |
| top global route | no overflow | no overflow (7 min 52 s at 14 threads); run H had 20 edges over capacity at the north-east lane's corner | [runs/19](runs/19-clean-checkout-signoff.rst), [runs/15](runs/15-top-run-H.rst) |
| top timing after global route | met | setup -0.44 ns (`u_ingest/spare[111]`), TNS -0.97 ns, hold -0.35 ns at scan `SCD` pins, recovery met (`scripts/grt_slack.tcl`) (open) | [runs/19](runs/19-clean-checkout-signoff.rst) |
| lane sign-off | `SIGNOFF PASS` | OPEN, recorded: 24 groups pass; setup -0.517 ns (207 of 5,467 endpoints), hold +0.002 ns, 20 slew and 8 capacitance pins, one clock pin at 175 ps against 150 (`coef_r[0]`, 689 um from its leaf buffer), listed in `signoff/pending` | clean-checkout `make signoff` ([runs/19](runs/19-clean-checkout-signoff.rst)) |
| lane DRC, LVS | clean | clean (sign-off drc, 862 rules, and lvs, final layout) | [runs/19](runs/19-clean-checkout-signoff.rst) |
| lane static IR drop | 1% | VSS 0.061%, VDD 0.032% (sign-off ir, final layout) | [runs/19](runs/19-clean-checkout-signoff.rst) |
| idle standard-cell power | at most 15% of full load | final lane 40.38%, final top 46.76% (open) | `make power-lane`, `make power-top`, [runs/19](runs/19-clean-checkout-signoff.rst) |
| PHY analog straps | within the DC current limit | final top: 4.0 times the needed width on VDDA and VSSA, 3.84 at the PHY's VDD and VSS pieces | `make supply-current`, [runs/19](runs/19-clean-checkout-signoff.rst) |
| scan chains | at most 1,500 flops, all flops | final top 26 chains of at most 1,392, 25,049 flops, lane 2 chains of 856 and 855, every chain shifts | `make scan-shift`, [runs/19](runs/19-clean-checkout-signoff.rst) |
| top routing and GDS | no violation | GDS with 31 violations after the flow's 15 iterations (30 shorts, 1 spacing), all in a 17 x 39 um window beside the PHY's receive data pins (open); run H: 260 | [runs/19](runs/19-clean-checkout-signoff.rst), [runs/16](runs/16-top-run-H-final.rst) |
| top sign-off | `SIGNOFF PASS` | complete run with `--record`: FAIL in crossings (a scan lockup latch behind a synchronizer's first stage, stitching fixed since), 17 groups pass; open: routing (31), drc (2), lvs (8 shorts), antenna (376 nets), ir (1.758%), parasitics (33 serial nets), slack (func setup -2.065 ns, hold -0.294 ns, shift hold -5.977 ns), clocks, electrical, size and levels | [runs/19](runs/19-clean-checkout-signoff.rst) |
| top DRC, LVS | clean | drc 2 M2.b markers at (3,570.7, 1,785.2) um in the routing window beside the PHY, lvs 8 shorts beside the PHY's receive data pins (open) | [runs/19](runs/19-clean-checkout-signoff.rst) |
| flat timing across the levels | met | func setup -2.057 ns, hold -0.295 ns slow and -0.152 ns fast, the north-west lane's outputs -0.719 ns, PHY receive hold -0.172 ns slow (met fast), PHY transmit met; shift hold -5.979 ns (open) | `make flat-timing`, [runs/19](runs/19-clean-checkout-signoff.rst) |
| antenna ratios, strict reading | at most 200 | lane 8 items at 2 places, worst 200.6; top 3,979 items at 879 places, worst 941.3 (open) | `make antenna-strict`, [runs/19](runs/19-clean-checkout-signoff.rst) |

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

    make sim          # every testbench run in Verilator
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

- The top (runs/19) stops detailed routing after the flow's 15 iterations with 31 violations, all
  in a 17 x 39 um window beside the PHY's west edge where the PHY's `rx_data` nets meet the
  receive capture registers and their 864 hold delay cells; sign-off's lvs reads 8 shorts there.
  The trial top of runs/18, on the lane's views from before the ECO round's margins, routed clean.
- The top has no ECO round on its routed database yet (`make mirror_engine-eco` exists, `final`
  does not take it). Its sign-off run reads functional setup -2.065 ns in the receive path, where
  a capture register drives 335 fF with a 2.1 ns transition, functional hold -0.294 ns at scan
  `SCD` pins, recovery -0.421 ns at `u_rx_reset_seen`, 199 slew and 118 capacitance pins, clock
  slew up to 546 ps on 569 of the lane FIFO's clock pins, and 376 antenna nets.
- In shift the link's registers get the scan clock through the muxes beside the PHY about 4.5 ns
  after the core's (port skew 4.522 ns), so hold on the link crossings' data pins misses by
  5.98 ns and removal at `u_rx_reset` by 3.72 ns. The kit's scan flop checks its D pin whatever
  SCE is.
- Flat timing (runs/19) adds the north-west lane's outputs at -0.719 ns and the PHY's receive
  hold at -0.172 ns against the 0.6 ns turn at the slow corner (met at the fast one).
- Sign-off's crossings check fails on the top of runs/19: the scan chain left the transmit clock
  branch on `u_tx_reset/stage1`, whose output then fed a lockup latch too. The stitching swaps
  such a flop away since commit 4c1d847; no full run has taken that yet.
- Static IR drop at the PHY is 1.758% against 1%, and the 33 serial and reference-clock nets
  have no parasitics (drawn as special nets on TopMetal2, which extraction skips).
- The top synthesizes to 77,614 cells (72,592 at sign-off without buffers and ties), nearly four
  times the plan, most of it FIFO storage in flip-flops.
- The lane misses setup by 0.517 ns (`load_q` to the Q coefficient matrix) and has 20 slew and
  8 capacitance pins. One clock pin, `coef_r[0]`, reads 175 ps against 150: the tree builder put
  it on a leaf whose buffer stands 689 um away, and the ECO round's reroute lengthened that wire.
  A trial that moves such pins to nearer or new leaves (`scripts/clock_far_sinks.tcl`) cost setup
  at global route, so the flow does not use it.
- Idle power is 40.38% in the final lane and 46.76% at the final top against 15%.
- The strict antenna reading finds 8 items at 2 places in the lane (worst 200.6 against 200) and
  3,979 at 879 places in the top (worst 941.3).
- `signoff/pending` lists every open item with its figure.
