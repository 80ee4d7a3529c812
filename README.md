# Mirror engine

The mirror engine is the cache mirror block of a dual-controller RAID controller. It copies dirty
cache segments to the partner controller over an eight-lane serial link and sends the P, Q and R
parity deltas of each stripe with them, computed over GF(2^8) in four hardened parity lanes of four
512x64 SRAMs each. It is built in IHP SG13G2 at 115 MHz around a black-box link PHY.

![placed top](runs/mirror_engine.place.small.png)

The design has its full RTL, testbench and protocol models. The parity lane is routed to GDS
and has had a whole sign-off run; the top is placed. Neither level is signed off.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| steady-state core cycles per full stripe | at most 900 | 897 | `make sim`, workload ([runs/02](runs/02-workload-throughput.rst)) |
| testbench runs | all pass | 12 of 12, 13 s | `make sim` |
| line and branch coverage | at least 90% | 100% and 100% at both levels | `signoff run ... --only coverage` |
| mutants caught, all modules / control | 85% / 70% | top 27 of 30 / 16 of 20, lane 28 of 30 / 19 of 20 | `signoff run ... --only mutants` |
| protocol models | no error, no deadlock | pass, 66.5 M and 37.7 M states | `make model` ([model/README.rst](model/README.rst)) |
| lane cells | about 13,500 | 17,089 synthesized, 21,475 routed | [runs/01](runs/01-first-synthesis.rst), [runs/08](runs/08-lane-route.rst) |
| top cells | about 20,000 (limit 40,000) | 76,231 synthesized, 92,048 placed (open) | [runs/07](runs/07-top-placement-2.rst) |
| lane utilization | 52% | 52.4% placed (1,304.64 x 960.12 um) | [runs/03](runs/03-lane-placement.rst) |
| channels between lanes | at most 60 um | 60 um | `scripts/check_floorplan.tcl` on the placed top |
| placed setup, slow corner, lane | WNS no worse than -0.43 ns | +0.043 ns | [runs/03](runs/03-lane-placement.rst) |
| placed setup, slow corner, top | WNS no worse than -0.43 ns | -0.74 ns (open) | [runs/07](runs/07-top-placement-2.rst), run B |
| lane sign-off | `SIGNOFF PASS` | FAIL: 25 checks pass, setup -1.859 ns, slew and capacitance, one clock pin's slew (open) | [runs/08](runs/08-lane-route.rst) |
| lane DRC, LVS | clean | clean (sign-off drc and lvs) | [runs/08](runs/08-lane-route.rst) |
| lane static IR drop | 1% | passes (sign-off ir) | [runs/08](runs/08-lane-route.rst) |
| idle standard-cell power | at most 15% of full load | lane 41.4%, placed top 31.0% (open) | [runs/09](runs/09-own-checks-layout.rst) |
| PHY analog straps | within the DC current limit | 4.0 times the needed width | [runs/09](runs/09-own-checks-layout.rst) |
| scan chains | at most 1,500 flops, all flops | lane 856 and 855, top 18 of at most 1,358 plus the lanes' | [runs/09](runs/09-own-checks-layout.rst) |
| top layout, flat timing, top sign-off | met | not run yet | |

## Building

    make sim          # the twelve testbench runs in Verilator
    make model        # the Murphi models (rumur, outside CI, about 7 minutes)
    make test         # what CI runs (.ci/run), about 14 minutes on 8 cores
    make place        # both levels through placement; make cts, route, final follow
    make pictures     # layout pictures of the placed levels into runs/
    make signoff      # every level, then the sign-off command on each

The project's own checks of the layout:

    make scan-shift       # shift a pattern through every chain of each level's final netlist
    make xcheck           # four-state reset check of the top's netlist in Icarus
    make power-top        # idle against workload standard-cell power (power-lane for the lane)
    make supply-current   # the PHY's VDDA and VSSA straps against the DC current limits
    make flat-timing      # the top over the lanes' netlists and parasitics, both modes and corners

Each has a target that runs it on its bad input under `tests/cases/` and expects the failure
(`scan-shift-faults`, `xcheck-faults`, `idle-power-bad-input`, `supply-current-bad-input`,
`flat-timing-bad-input`).

`build/` holds every result and is not part of the repository.

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), rumur for `make model`, and `signoff`, the
sign-off command that judges each level against `signoff/NAME.limits.toml`. Only a `SIGNOFF PASS`
from it is a sign-off. The project's own scripts (`scripts/check_floorplan.tcl`,
`flow/flow_checks.tcl` and the checks above) cover the floorplan and scan targets, the flow's
constraint, macro and supply checks, scan shift, reset values, idle power, strap current and flat
timing across the levels, which the command does not make. Icarus Verilog runs `make xcheck`.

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

- The top misses placed setup by 0.31 ns (-0.74 ns against -0.43 ns). The worst paths are the
  partner stream from the receive FIFO beside the PHY to the `m_axis` pins on the west edge and
  single-fanout rebuffer chains left by repair ([runs/07](runs/07-top-placement-2.rst)).
- A trial global route of the placed top overflows on 7,516 edges, in the channel between the lanes.
- The top synthesizes to 76,231 cells, nearly four times the plan, most of it FIFO storage in
  flip-flops. The die is sized from the measured cell area (4,043.04 x 2,526.72 um).
- The routed lane misses setup by 1.859 ns at sign-off, with slew and capacitance misses on the
  routed wires and 1.59 ns of skew between its free-running and gated clock branches; the ECO
  stage on the routed database is not written yet ([runs/08](runs/08-lane-route.rst)).
- Idle power is 41.4% in the lane and 31.0% at the placed top against 15%.
- The top has no clock tree, routing, GDS or sign-off run, so flat timing has not run on it.
  `signoff/pending` lists the open items with their figures.
