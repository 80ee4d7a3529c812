# Mirror engine

The mirror engine is the cache mirror block of a dual-controller RAID controller. It copies dirty
cache segments to the partner controller over an eight-lane serial link and sends the P, Q and R
parity deltas of each stripe with them, computed over GF(2^8) in four hardened parity lanes of four
512x64 SRAMs each. It is built in IHP SG13G2 at 115 MHz around a black-box link PHY.

![routed top](runs/mirror_engine.route.small.png)

The design has its full RTL, testbench and protocol models. Neither level is signed off.
[runs/28](runs/28-restart-by-sender-round.rst) changes the link restart: a RESYNC whose round
or expected number differs from the one recorded comes from a later restart of the partner,
and it is taken whatever it echoes, so that both ends restarting again with beats of their last
handshake on the line no longer leaves the link down (`rtl/link_tx.sv`, 25a6897). That
changes the top's netlist, and the top's layout on it had not finished when this was written
(see Open). The last finished layouts are the top of [runs/27](runs/27-top-antenna-repair.rst)
on 96007e0 and the lane of [runs/26](runs/26-antenna-diodes-at-edges.rst) on 80b582c, whose
RTL and flow the lane still has. The figures of the layout below are of those two. The lane's
recorded sign-off run (runs/26) is OPEN in its electrical group alone. The top's recorded run
(runs/27) is OPEN: 24 groups pass, routing, antenna, DRC, LVS and IR drop (0.87%) among them,
and slack, clocks, electrical, size, rtl and levels are open on rows of `signoff/pending`. The
picture above is the final top of runs/27.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| steady-state core cycles per full stripe | at most 900 | 897 | `make sim`, workload ([runs/02](runs/02-workload-throughput.rst)) |
| testbench runs | all pass | 28 of 28, among them `both_ends_restart` for restarts of both ends with beats of their handshake on the line (runs/28), `core_reset_port` (runs/25), `first_frame_nak` (runs/24) and five runs for the faults of runs/23; every run checks `m_axis_tvalid` low at each core edge with `core_rst_n` low; sign-off's bench passes at both levels | `make sim`, CI on 3de3ffa (942 s) ([runs/28](runs/28-restart-by-sender-round.rst)) |
| line and branch coverage | at least 90% | top 1,268 of 1,270 lines and 504 of 506 branches (the scheduler's check-step branch for a frame behind the acknowledge is not reached), lane 117 of 117 and 31 of 31 | `signoff run ... --only coverage`, CI on 3de3ffa ([runs/28](runs/28-restart-by-sender-round.rst)) |
| mutants caught, all modules / control | 85% / 70% | top 28 of 30 / 17 of 20, lane 29 of 30 / 19 of 20; the seven survivors are listed with their reasons in the specification | `signoff run ... --only mutants`, CI on 3de3ffa ([runs/28](runs/28-restart-by-sender-round.rst)) |
| registers loading from logic that a reset they do not take clears at once | none | none of 573 registers with a reset on 45fd2a0, where `m_axis` takes the core reset at once and the commit loads through two settle flops; 338b906 listed `commit_seq`, `commit_copy` and `epoch` | `make reset-crossings` (CI), standing in for sign-off's crossings check, which leaves reset domains out ([runs/25](runs/25-m-axis-core-reset.rst), [runs/24](runs/24-restart-faults-and-edge-resets.rst)) |
| `m_axis_tvalid` during a core reset | low (AXI4-Stream, Reset) | low from the fall of `core_rst_n`, no transfer at an edge with it low; 0720dca failed both | `make sim` (`core_reset_port` and every run), `make xcheck` on the final netlist (low in 17 of 17 samples of the power-on reset; 11a543d's: 2 not low) ([runs/25](runs/25-m-axis-core-reset.rst)) |
| protocol models | no error, no deadlock | pass, among them both ends restarted over two-beat channels (12.1 M states) and a reset of the core and tx domains together within the interface's limit (23.2 M); every known-bad variant fails, the rule before runs/28 among them | `make model`, `make model-faults` ([model/README.rst](model/README.rst), [runs/28](runs/28-restart-by-sender-round.rst)) |
| two engines back to back | both ends up after every reset sequence | 1,824 of 1,824 cases on 25a6897, 150 of 576 down for good on 59c3834's `link_tx` | `make sim-pair`, outside CI ([runs/28](runs/28-restart-by-sender-round.rst)) |
| lane cells | 13,500 | 17,432 synthesized after the RTL round, 16,157 logic cells (sign-off's size check passes, under 1.5 times the estimate) | sign-off's size check ([runs/22](runs/22-clean-checkout-signoff-2.rst)) |
| top cells (the lanes apart) | 20,000, the whole block about 74,000 placed cells | 70,934 logic cells by sign-off's size check, about 17,100 of them the crossing FIFOs' storage flops; the block about 145,400 synthesized with four lanes (MISS, listed in `signoff/pending`) | sign-off's size check on 45fd2a0 ([runs/25](runs/25-m-axis-core-reset.rst)) |
| lane utilization | 52% | 57.2% of 608,743 um2 outside the banks and halos in the final lane at the frozen 1,361.76 x 960.12 um, tree, repairs, antenna diodes and the ECO round in; the legalized lane 49.4% against the derived 45.1% (FAIL, open) | `make check-lane-utilization` ([runs/26](runs/26-antenna-diodes-at-edges.rst)), `make check-lane-placement` ([runs/23](runs/23-rtl-faults-and-relayout.rst)) |
| channels between lanes | at most 60 um | 60 um | `scripts/check_floorplan.tcl` on the placed top |
| placed setup, slow corner, lane | WNS no worse than -0.43 ns | +0.043 ns | [runs/03](runs/03-lane-placement.rst) |
| placed setup, slow corner, top | WNS no worse than -0.43 ns | -0.015 ns, 2 endpoints | [runs/10](runs/10-top-placement-3.rst), run E |
| top setup after the clock tree | met | -0.411 ns after the tree stage's repair (the cloned clock gate of `u_rx_slice`'s output, 2 endpoints), hold repaired with 1,490 buffers | build on 80b582c ([runs/26](runs/26-antenna-diodes-at-edges.rst)) |
| top global route | no overflow | no overflow, 5.7 minutes for the stage | build on 80b582c ([runs/26](runs/26-antenna-diodes-at-edges.rst)) |
| top timing after global route | met | setup +0.035 ns after the stage's repair, hold left to the ECO round | build on 80b582c ([runs/26](runs/26-antenna-diodes-at-edges.rst)) |
| PHY receive window at global route | setup against 2.4 ns, hold against 0.6 ns | falling-edge capture: setup +1.300 ns (fast) and +1.617 ns (slow), hold +3.716 ns (slow) and +4.162 ns (fast) | `scripts/clock_insertion.tcl` ([runs/23](runs/23-rtl-faults-and-relayout.rst)) |
| lane sign-off | `SIGNOFF PASS` | OPEN, recorded: 28 groups pass; setup +0.069 ns, hold +0.042 ns; open electrical: 6 capacitance pins at the slow corner (two delay cells' outputs worst) and `scan_out[0]` and `scan_out[1]` without a port buffer, listed in `signoff/pending` | `make signoff-lane-steps`, build on 80b582c ([runs/26](runs/26-antenna-diodes-at-edges.rst)) |
| lane DRC, LVS | clean | clean (sign-off drc and lvs, final layout) | [runs/26](runs/26-antenna-diodes-at-edges.rst) |
| lane static IR drop | 1% | VSS 0.110%, VDD 0.040% (sign-off ir, final layout) | [runs/26](runs/26-antenna-diodes-at-edges.rst) |
| idle standard-cell power | at most 15% of full load | final lane 8.05% (PASS, runs/26); final top 21.62%, 21.017 of 97.224 mW (FAIL, open; runs/19: 46.76%) | `make power-lane`, `make power-top` ([runs/27](runs/27-top-antenna-repair.rst)) |
| PHY analog straps | within the DC current limit | final top: 3.84 times the needed width at worst, on the PHY's VDD TopMetal2 piece | `make supply-current` ([runs/27](runs/27-top-antenna-repair.rst)) |
| scan chains | at most 1,500 flops, all flops | final top 26 chains of at most 1,413, 25,426 flops, lane 2 chains of 913 and 912; every chain shifts but the top's chain 20, which shifts in 1,412 cycles for 1,413 flops because it passes through the 288 falling-edge capture registers between rising-edge flops (FAIL, open) | `make scan-shift` ([runs/27](runs/27-top-antenna-repair.rst)) |
| top routing and GDS | no violation | no violation: the route stage's detailed route in 28 minutes, the ECO round's two detailed routes clean, so the routing repair did not run (runs/26), the antenna stage's three detailed routes clean; sign-off's routing check passes | build on 80b582c and 96007e0 ([runs/27](runs/27-top-antenna-repair.rst)) |
| top sign-off | `SIGNOFF PASS` | OPEN, recorded: 24 groups pass, antenna among them, every other on a row of `signoff/pending`: slack (setup -0.729 ns, shift hold -1.240 ns), clocks (port skew of the tx and rx reset synchronizers and scan_clk, one clock pin's slew), electrical (8 slew and 3 capacitance pins, 10 scan ports), size, rtl (13 tx commit retention registers, also on cafc8c2's, 45fd2a0's and 80b582c's tops), levels (the lane OPEN) | `signoff run ... --record`, build on 96007e0 ([runs/27](runs/27-top-antenna-repair.rst)) |
| top DRC, LVS | clean | clean (sign-off drc and lvs on the final top) | [runs/27](runs/27-top-antenna-repair.rst) |
| flat timing across the levels | met | func setup -0.719 ns slow, hold -0.024 ns slow and -0.012 ns fast, `u_lane_ne`'s outputs -0.008 ns fast, PHY transmit and receive met; shift hold -1.239 ns slow and -0.569 ns fast (open; runs/26: setup -0.212 ns) | `make flat-timing` ([runs/27](runs/27-top-antenna-repair.rst)) |
| antenna ratios, strict reading | at most 200 | final lane: 8 items at 2 places, both 200.2; final top: 58 items at 14 places, none over the 220 that may stand, worst 202.8, each of the top's 12 over 200 by the cells' own Metal1 (FAIL, open; runs/26: 1,080 places, 906 over 220) | `make antenna-strict` ([runs/27](runs/27-top-antenna-repair.rst), lane [runs/26](runs/26-antenna-diodes-at-edges.rst)) |

## RTL freeze

The RTL is frozen. A change to `rtl/` needs a reason from a report, a review or a failing test,
and the record of the run that follows names it. After the first full pass one round of such
changes went in together ([runs/20](runs/20-rtl-round-and-top-trials.rst), with the design
review's corrections C1 to C3 in `doc/design_review.rst`), so that the physical work after it runs
on one netlist.

The outline at freeze comes from the measured standard-cell areas (`make outline`, tree, repair,
tie and antenna cells in, fill and decap out) by the floorplans' own rules: the lane's width at
52% utilization beside its four banks, and the die at 1.6:1 around the top's cells at 55%, the
four lanes with their halos and the PHY with its keep-out.

| level | standard-cell area | outline |
|---|---|---|
| `parity_lane` | 316,078 um2 (final lane, runs/12) | 1,361.76 x 960.12 um |
| `mirror_engine` | 2,580,891 um2 (globally routed top, run F, runs/13) | 4,151.52 x 2,594.76 um, 10.772 mm2 |

So the die's goal is `die_area_um2` = 10,772,199 (the locked limit). The routed layouts in `runs/`
from runs/17 on are on this outline.

## Building

On a machine with the EDA tools below, `scripts/install_packages.sh` installs the Debian packages
that the build also uses (rumur, Icarus Verilog where none is on `PATH`, make and bc), as CI does
first.

    make sim          # every testbench run in Verilator
    make model        # the Murphi models (rumur, outside CI, about 22 minutes at 6 threads)
    make model-faults # every known-bad model variant must fail
    make sim-pair     # two engines back to back through a delay line (outside CI, about 20 minutes)
    make test         # what CI runs (.ci/run), about 12 minutes on 8 cores
    make place        # both levels through placement; make cts, route, final follow
    make pictures     # layout pictures of the placed levels into runs/
    make signoff      # every level, the sign-off command on each and the own checks, then a summary
    make parity_lane-eco  # ECO round on the routed lane (flow/eco.tcl), into the flow variant eco
    make mirror_engine-repaired  # the top's ECO round, with the routing repair where it leaves violations
    make mirror_engine-antenna   # antenna repair on that round's result, the top's final layout
    make outline      # lane and die outline from the final layouts' cell areas
    make route-pictures   # layout pictures of the final levels into runs/

The project's own checks of the layout:

    make check-lane-utilization  # the lane's utilization by the plan's definition, final layout
    make check-lane-placement    # the placed lane's floorplan targets, utilization and halos in (CI)
    make scan-shift       # shift a pattern through every chain of each level's final netlist
    make xcheck           # four-state reset check of the top's netlist in Icarus, m_axis_tvalid low throughout the reset
    make power-top        # idle against workload standard-cell power (power-lane for the lane)
    make supply-current   # the PHY's VDDA and VSSA straps against the DC current limits
    make flat-timing      # the top over the lanes' netlists and parasitics, both modes and corners
    make antenna-strict   # antenna ratios of both GDS, with no diode counted before its metal joins
    make reset-crossings  # registers that load from logic cleared at once by a reset they do not take (CI)

Each has a target that runs it on its bad input under `tests/cases/` and expects the failure
(`scan-shift-faults`, `xcheck-faults`, `idle-power-bad-input`, `supply-current-bad-input`,
`flat-timing-bad-input`, `antenna-strict-selftest`, `rdc-bad-input` in CI), and the ECO round and
the top's antenna stage refuse a database with an open net (`eco-bad-input`,
`antenna-repair-bad-input`). The script that writes the constraints of the lane's views refuses constraints
without a driving cell on the clock port (`views-sdc-bad-input`, in CI), the scan trace refuses
a chain that leaves a clock branch on a synchronizer's first stage (`scan-trace-bad-input`, in CI),
and the placed lane's check fails a lane with a cell in a bank's halo and a copy of its logic
(`floorplan-bad-input`, in CI). CI places only the lane, so the top's keep-outs (the PHY's and
the lanes' halos) are judged by `make check-floorplan` on the placed top, outside CI.
`scripts/grt_slack.tcl` prints a globally routed level's worst slacks, and
`scripts/clock_insertion.tcl` the clock arrival by group and the PHY window's slack in one mode and
corner, for judging a trial at global route. `make power-groups` breaks the top's idle and workload
power down by module and by clock, register and logic cells.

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
timing across the levels, antenna ratios inside the hardened lanes and with the cells' own Metal1,
and reset-domain crossings, which the command does not judge (two `tool:` rows of
`signoff/pending`).
Icarus Verilog runs `make xcheck`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file except `sync_bit.sv`, which also holds `reset_cross`; `mirror_engine_pkg.sv` holds `SOURCES` |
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

- The top is being laid out again on 25a6897, whose `link_tx` has the restart rule of runs/28.
  Its route stage ended with no violation (runs/28), but its ECO round stopped at its first
  detailed route with `DRT-0222` (a pin of the round's own buffer `load_slew63343` without a
  route guide), probably because the global router's antenna repair legalized the whole top for
  its 103 diodes and routed again only the nets it changed (not yet confirmed). So the antenna
  stage, sign-off, the own checks of the layout and the hand-off views have not run on it. Until that layout is final and signed off, every layout figure
  in this README is of runs/27's top on 96007e0, which lacks that rule. The lane's RTL and flow
  are those of 80b582c, and its final layout, built again for runs/28, has the same cell area
  (348,142 um2) as runs/26's.
- A reset of the core and tx domains together must not begin until the link has been up at
  both ends for longer than the line's round trip plus 1.5 us (interface specification,
  Resets), because the handshake after it can repeat the one before. Neither end checks that
  limit, and no testbench run breaks it. The message model shows the lost acknowledge
  without the limit and none with it.
- The lane is OPEN at sign-off ([runs/26](runs/26-antenna-diodes-at-edges.rst), recorded) in the
  electrical group alone: 6 capacitance pins at the slow corner (two delay cells' outputs the
  worst) and `scan_out[0]` and `scan_out[1]`, which meet their chains' last flops with no port
  buffer. Setup, hold, port skew and clock fanout pass since the ECO round's sizing on the
  routed wires and the split of clock buffers over the fanout limit.
- The lane's utilization is 57.2% against 52% within 3 at the frozen outline, since the RTL
  round's gates, registered matrices and reset synchronizer added cells, and the antenna diodes. For the same reason the
  placed lane reads 49.4% against 45.1% within 2.6. `make check-lane-placement` prints that
  miss as open while `signoff/pending` lists it, and fails on any other.
- The strict antenna reading finds 2 places of the final lane at 200.2 and 12 of the final top
  at 200.1 to 202.8, none over the 220 that may stand. Each of the top's is over 200 only with the
  cells' own Metal1, which sign-off's antenna check leaves out; that check passes both levels.
- The top's antenna stage routes each net that gets a diode again among the routed wires, and
  those nets came out about twice as long (the worst setup path's last net 2,483 um against
  1,105 um). The top's setup went from -0.236 to -0.729 ns, and 6 of the 8 slew pins and all 3
  capacitance pins over their limits at the slow corner are on such nets. Sizing on the routed wires
  after the stage, or routing only each diode's own connection, has not been tried.
- The top is over its cell estimate (70,934 logic cells against 30,000, 1.5 times 20,000), since
  the crossing FIFOs keep their entries in flops.
- The top of runs/27 (96007e0) is final but not signed off: setup -0.729 ns and hold -0.033 ns
  in func, hold -1.240 ns in shift, port skew of the tx and rx reset synchronizers (0.624 and
  1.040 ns against 0.5) and of scan_clk (1.296 against 1.2), one clock pin at 192.3 ps against
  150 ps at typical, 8 slew and 3 capacitance pins and 10 scan ports without a port buffer.
- `make final` on 80b582c ran the top's ECO round in one go, and both its detailed routes ended
  clean, so the routing repair behind it (`mk/route_repair.mk`) did not run. That repair has run
  only by hand, on runs/25's top. The antenna stage ran on that round's result (runs/27).
- Sign-off's rtl group finds 13 registers of the tx commit retention that differ from the RTL, as
  it does on cafc8c2's top. Their netlist copies hold complemented values with the reset pin tied
  high, which the check may not match; that is not tested.
- The top's scan chain 20 shifts in one cycle less than its 1,413 flops, because it passes
  through the 288 falling-edge capture registers between rising-edge flops.
- The hand-off views of both final levels are written (`make handoff`, runs/27). Their own IR
  report puts the PHY's VDD and VSS pieces at 1.08% against a 1.0% share (vectorless, typical),
  while sign-off's ir group reads 0.87% at the workload's activity.
- The top's idle standard-cell power is 21.62% of the workload's against 15%.
- Known weaknesses listed in `doc/specification.rst`, among them valid withdrawn on link resets,
  3-bit event counts, and one probe seed of 60 that failed with short tx resets during traffic.
- The strict antenna reading stands in where sign-off's antenna check cannot judge: the gates and
  wire inside a hardened lane behind its pins, which the lane's abstract does not describe, and
  the cells' own Metal1; a `tool:` row of `signoff/pending`.
- `make reset-crossings` stands in for reset-domain crossings, which sign-off's crossings check
  does not judge, a `tool:` row of `signoff/pending`.
- `signoff/pending` lists every open item with its figure.
