# Sandanskia-MPC

Sandanskia-MPC is the multi-plane compositor of the headset display
processor. It warps four depth planes of premultiplied RGBA8, each by its own
homography, composites them front to back and hands two RGB10 pixels per
pixel clock to the display timing controller of a 2560x2560, 120 Hz panel.
It is one hardened block, `mpc`, on ASAP7 with eight `fakeram_256x128`
banks, for 1.0 GHz at SS (0.63 V, 100 C). The chip carries two instances,
one per eye.

![placed mpc, units coloured: coordinate unit green, loader yellow, crossbar cyan, lanes magenta, gather red, FIFO dark green, ring node blue; banks along the north edge](runs/layout.png)

The picture is the placed database of run `flow_e`, the frozen RTL (`runs/backend.rst`); pack is brown.

## RTL freeze

The RTL is frozen at commit c530f16. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed from that RTL's
synthesis at 252.50 x 252.72 um (`doc/plan.rst`, floorplan).

## Targets and results

Function figures come from the RTL of c530f16 (`signoff run --only
lock,design,bench,coverage,mutants`). Implementation figures come from run
`flow_e` of the same RTL through global route, and from run `flow_d`
(RTL 37897d9, the previous step of the coordinate unit) for detailed
routing; both are
recorded in `runs/backend.rst`. The design is not signed off: no run has
reached GDS and no full `signoff run` has been made.

| target | specification | measured | state |
|---|---|---|---|
| throughput, workload run | at least 820 pixels per 1,000 core cycles | 832 | met (RTL) |
| coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | met (RTL) |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | met (RTL) |
| clk_core at SS, 30 ps uncertainty, 5% OCV | 1.000 ns | WNS -41.4 ps after placement, +0.005 ps after the clock tree, -2.8 ps at global route (`flow_e`) | within 5% at placement; open after routing |
| clk_pix, 80 ps uncertainty | 2.439 ns | WNS +528 ps at global route (`flow_e`) | met before routing |
| clk_ring, 300 ps uncertainty | 10.000 ns | WNS +4.35 ns at global route (`flow_e`) | met before routing |
| hold, 10 ps, SS and FF | no violation | -33.4 ps after the clock tree, +3.8 ps at global route (`flow_e`) | open until routed and extracted |
| bank clock advance | at least 48 ps at FF | 48.1 ps at FF, 147.4 ps at SS (`flow_e`) | met before routing |
| hold buffers on bank inputs | at most 14 a bank | 0 after the clock tree (`flow_c`) | met before routing |
| size | about 50,000 instances | 195,228 cells at LANES 4 (`flow_e`) | missed, see `runs/synth_lanes.rst` and `signoff/pending` |
| outline | near-square, aspect at most 1.3, 56% start | 252.50 x 252.72 um, aspect 1.00; 59.6% after placement, 63% after the clock tree | met |
| pins | fill west, pixel east, the rest south | as specified, M4 and M5 | met |
| layers | signals M1 to M7 (M2 to M7 used) | as specified; no global-route overflow (`flow_d`) | met at global route |
| scan | 16 chains, 14 core balanced within one flop | 1,606 or 1,607 core flops a chain, 245 pixel, 351 ring (`flow_e`) | met at placement |
| SLVT share | at most 35% of instances | 26.3% (51,395 of 195,509) after placement (`flow_e`) | met at placement |
| gather latency | E0 to lane operand at most 4 cycles | 3 to E3, 4 to the lane input register | met |
| FIFO depth | smallest with no underrun | 25 pairs from the credit loop; `make fifo-test` | met in simulation |
| IR drop, DRC, LVS, extracted timing, RC fit, stage margins | see `doc/plan.rst` | not run | open |

## Status

Closed: the specification, interface and design review (`doc/`), the two
protocol models (`make model`), the reference model, the RTL of every unit at
full size with LANES set to 4, the self-checking bench (all runs passing,
full line and branch coverage, 27 of 30 mutants and 20 of 20 control mutants
caught), the FIFO-level test, the flow through placement with placed timing
at SS within 5% of the period, the clock tree with the banks' early branch,
and global routing with no overflow.

Open:

- Extraction, the ECO stage, the final views, GDS and a full `signoff run`
  in both modes. The stages exist (`flow/eco.tcl`, `flow/finish.tcl`,
  `make gds`, `make signoff`), but no run has got past detailed routing.
  `flow_d`'s detailed route reached 0 violations in seven iterations and
  then stopped in fill (DPL-0050) before saving. The fill list is fixed and
  the routed database is now saved ahead of fill (`runs/backend.rst`).
- The project's own checks that need a final database or netlist (scan
  shift, four-state reset, targets, RC fit, stage margins) have run only on
  development databases, and the RC fit and stage-margin tables are not
  generated (`signoff/pending`).
- The block is about four times the planned 50,000 instances, above the
  150,000 cells that the limits allow the synthesised netlist.

## Building

The project needs, on the PATH: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Yosys with its
built-in `read_slang`, Verilator 5, Icarus Verilog, and `rumur` for the
protocol models. `.ci/run` installs the Debian packages it needs and checks
for the rest.

| command | what it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, coverage and mutants; the FIFO-level test; the flow through global placement with its floorplan and scan checks; `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one stage each, a database saved after each; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/mpc.toml` and the own checks (`scan-shift`, `xprop`, `targets`, `rc-fit`, `stage-margins`); fails where any of them fails |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make sources` | compares the supply feed points in `signoff/mpc.sources.toml` with the built grid |
| `make fifo-test` | FIFO depth at DEPTH and DEPTH-1 with the depth overridden |
| `make model` | the two Murphi models (outside CI, about five minutes) |

`build/` holds every result and is never committed; `make` rebuilds it
from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` holds the SRAM's behavioural model |
| `model/` | reference model package |
| `tb/`, `tests/` | top-level testbench, FIFO-level test, tests of the own checks |
| `models/` | Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | synthesis configuration, OpenROAD stages, technology set-up, own checks |
| `signoff/` | sign-off configuration, locked limits, supply feed points and the pending list |
| `runs/` | table of runs, records and report excerpts |
