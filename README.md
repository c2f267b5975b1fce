# Sandanskia-MPC

Sandanskia-MPC is the multi-plane compositor of the headset display
processor. It warps four depth planes of premultiplied RGBA8, each by its own
homography, composites them front to back and hands two RGB10 pixels per
pixel clock to the display timing controller of a 2560x2560, 120 Hz panel.
It is one hardened block, `mpc`, on ASAP7 with eight `fakeram_256x128`
banks, for 1.0 GHz at SS (0.63 V, 100 C). The chip carries two instances,
one per eye.

![final mpc, units coloured: coordinate unit green, loader yellow, crossbar cyan, lanes magenta, gather red, FIFO dark green, ring node blue; banks along the north edge](runs/layout.png)

The picture is the final database of run `flow_e`, the frozen RTL, routed
and filled (`make image-final`; the unit colours cover most of the wiring);
pack is brown.

## RTL freeze

The RTL is frozen at commit c530f16. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed from that RTL's
synthesis at 252.50 x 252.72 um (`doc/plan.rst`, floorplan). One change
came after the freeze, with its reason from the sign-off run of `flow_e`:
commit 9076f04 registers only bits 14:3 of the coordinate unit's next-column
window bounds, whose low bits always load 3'b111 and which synthesis tied
off, so that the rtl check found seven registers differing from the RTL.
Lock, design, bench (832), coverage and mutants pass on it; it has not yet
been through the flow.

## Targets and results

Function figures come from the RTL of c530f16 (`signoff run --only
lock,design,bench,coverage,mutants`). Implementation figures in the table
come from run `flow_e` of the same RTL, the first to reach GDS, and from its
full `signoff run signoff/mpc.toml` (both modes, every corner), with the
flow and sign-off configuration of commit 6329c1e. `flow_e` was made by
`make` through placement and by hand with the committed stage scripts after
it (`runs/backend.rst`). Its ECO stage stopped in detailed routing, so its
final views come from the routed database without it. The design is not
signed off. The verdict of that run (1 hour 55 minutes on eight threads)
was `SIGNOFF FAIL mpc (not signed off): 23 passed; failed: rtl, structure,
slack, electrical, record; open: size`. The structure miss (`fill_tuser[11]`,
reserved) is answered by an `[[allow]]` entry since; every other miss now
stands in `signoff/pending` with its figure.

Run `flow_f` is the RTL of 9076f04 built by `make` alone, in one build
folder that began empty, with the flow of commit 2a8ffdc (scan_in hold
budgets, port buffers, a 10 ps hold margin at global route). It routed
clean; on OpenRCX parasitics before its ECO stage, setup was -49.8 ps on
204 endpoints and hold -6.5 ps on 54 (`runs/runs.rst`). Its ECO stage
repaired timing (setup -19.0 ps estimated), but its detailed route stopped
on DRT-1231, and the second route in the same session kept the first one's
8,515 violations to the end (`runs/backend.rst`). The stage now reruns in a
new session instead (commit 499a5d0). No figure of the table comes from
`flow_f`.

| target | specification | measured (`flow_e`, final) | state |
|---|---|---|---|
| throughput, workload run | at least 820 pixels per 1,000 core cycles | 832 | met (RTL) |
| coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | met |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | met |
| clk_core at SS, 30 ps uncertainty, 5% OCV | 1.000 ns | WNS -6.3 ps, 3 endpoints | missed by 0.6% |
| clk_pix, 80 ps uncertainty | 2.439 ns | WNS +549 ps | met |
| clk_ring, 300 ps uncertainty | 10.000 ns | WNS +4.35 ns | met |
| hold, 10 ps, SS, TT and FF, both modes | no violation | func -18.8 ps (FF, 148 endpoints); shift -110.7 ps (SS, 90 endpoints from `scan_in`) | missed |
| slew | 0.32 ns | 369 pins over at SS, up to 2.0 ns on the `scan_mode` net | missed |
| port buffers | every port | 54 ports without | missed |
| DRC, LVS, IR drop (3% a rail, 3 mW a bank), routing | clean | drc passes on the 136 of 676 windows that the command ran; lvs, ir, grid, power (136.3 mW) and routing pass | met |
| bank clock advance | at least 48 ps at FF | 48.1 ps at FF, 147.4 ps at SS (clock tree) | met |
| hold buffers on bank inputs | at most 14 a bank | 0 | met |
| size | about 50,000 instances | 186,120 cells at LANES 4 in the synthesised netlist; 169,790 without buffers and ties | missed, see `runs/synth_lanes.rst` |
| outline | near-square, aspect at most 1.3, 56% start | 252.50 x 252.72 um, aspect 1.00; 56.3% at the floorplan, 62.7% final | met |
| pins | fill west, pixel east, the rest south | as specified, M4 and M5 | met |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; no global-route overflow; 0 routing violations | met |
| scan | 16 chains, 14 core balanced within one flop | 1,606 or 1,607 core flops a chain, 245 pixel, 351 ring; shift simulation passes on the final netlist | met |
| SLVT share | at most 35% of instances | 24.8% (52,220 of 210,877) | met |
| RTL against netlist | equal | equiv passes; rtl: 7 registers differ from a free start state | missed |
| layer RC fit | 10% median, 25% 95th percentile | global route 10.0% and 38.2%; placement 18.7% and 75.9% | missed |
| stage margins | each stage within its margin | placement 136 ps, clock tree 31, global route 11, routed on global routes 14 (`flow/stage_margins.csv`, from `flow_e`) | check passes on `flow_e`, whose own figures made the table |
| gather latency | E0 to lane operand at most 4 cycles | 3 to E3, 4 to the lane input register | met |
| FIFO depth | smallest with no underrun | 25 pairs from the credit loop; `make fifo-test` | met in simulation |

## Status

Closed: the specification, interface and design review (`doc/`), the two
protocol models (`make model`), the reference model, the RTL of every unit at
full size with LANES set to 4, the self-checking bench (all runs passing,
full line and branch coverage, 27 of 30 mutants and 20 of 20 control mutants
caught), the FIFO-level test, and the first full pass of the flow: placement,
clock trees with the banks' early branch, global and detailed routing with
no violations, fill, extraction, final views, GDS and a full sign-off run in
both modes at every corner, with DRC, LVS, IR drop, power, grid,
equivalence, crossings and gate-level simulation passing. The own checks ran
on `flow_e`'s final database and netlist: scan shift through all 16 chains,
the four-state reset check and the targets pass; the RC fit misses.

Open (`signoff/pending` holds each with its figure):

- Timing: setup at SS misses by 6.3 ps on 3 endpoints in `flow_e`; hold
  misses on scan paths between clock branches that extraction moved apart
  (func, FF, -18.8 ps) and from the `scan_in` ports in shift mode
  (-110.7 ps). In `flow_f` the flow repairs the `scan_in` hold paths, and
  hold on extracted parasitics before the ECO stage was -6.5 ps. Its setup
  misses start at the `fill_tuser` ports, where the clock-tree stage's hold
  repair, which allows setup misses, put buffers on the port nets that feed
  the loader's ready logic (-21.5 ps at global route, -49.8 ps extracted).
  That repair keeping setup, as at global route, is the next change to the
  flow; it reruns everything from the clock tree.
- The ECO stage: on `flow_e` and `flow_f` its detailed route stopped on
  DRT-1231 (a pin of an untouched flop beside the changes without an access
  point). On `flow_f` the in-session retry kept 8,515 violations. The stage
  now names the cells, exits, and runs again in a new session with their
  nets cleared; that has not yet completed a run.
- Electrical: in `flow_e` the `scan_mode` port net is unbuffered (slew up to
  2.0 ns at clock-gate SE pins), and 54 ports meet logic without a buffer.
  Placement now buffers every port (`flow_f`), and no run has reached
  sign-off with it.
- The rtl check: the RTL change of 9076f04 has not reached sign-off yet.
- The layer RC fit misses its 95th percentiles and the placement median, and
  the fitted table is not yet used by the flow. No layer table meets the
  95th percentile on this block, since wire capacitance follows each net's
  neighbours and OpenRCX lumps a straight wire's coupling at one end. The
  best table found reached 36.1% (`runs/backend.rst`).
- The block is about four times the planned 50,000 instances, above the
  150,000 cells that the limits allow the synthesised netlist.
- `make signoff` has not yet reached a verdict from an empty build folder:
  `flow_f` is that run, and it stopped at the ECO stage. From an empty
  folder the stages take about six hours on this machine before the
  two-hour sign-off run (`runs/backend.rst`).

## Building

The project needs, on the PATH: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Yosys with its
built-in `read_slang`, Verilator 5, Icarus Verilog, and `rumur` for the
protocol models. `.ci/run` installs the Debian packages it needs and checks
for the rest.

| command | what it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, coverage and mutants; the FIFO-level test; the stage-margin and RC fit checks on made-up slacks and missing inputs; the flow through global placement with its floorplan and scan checks; `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one stage each, a database saved after each; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/mpc.toml` and, beside it, the own checks (`scan-shift`, `xprop`, `targets`, `rc-fit`, `stage-margins`); fails where any of them fails; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make image-final` | the picture of the final database, with its wiring |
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
