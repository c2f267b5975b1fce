# Sandanskia-MPC

Sandanskia-MPC is the multi-plane compositor of the headset display
processor. It warps four depth planes of premultiplied RGBA8, each by its own
homography, composites them front to back and hands two RGB10 pixels per
pixel clock to the display timing controller of a 2560x2560, 120 Hz panel.
It is one hardened block, `mpc`, on ASAP7 with eight `fakeram_256x128`
banks, for 1.0 GHz at SS (0.63 V, 100 C). The chip carries two instances,
one per eye.

![final mpc, units coloured: coordinate unit green, loader yellow, crossbar cyan, lanes magenta, gather red, FIFO dark green, ring node blue; banks along the north edge](runs/layout.png)

The picture is the final database of run `flow_g` with the ECO stage of
59e29fd, routed and filled (`make image-final`; the unit colours cover most of the
wiring); pack is brown. The loader's queue slots reach up the channels
between bank pairs.

## RTL freeze

The RTL is frozen at commit c530f16. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed from that RTL's
synthesis at 252.50 x 252.72 um (`doc/plan.rst`, floorplan). Two changes
came after the freeze, each with its reason from a sign-off run:

| commit | change | reason | checks |
|---|---|---|---|
| 9076f04 | the coordinate unit registers only bits 14:3 of its next-column window bounds, whose low bits always load 3'b111 | synthesis tied those registers off, so the rtl check of `flow_e` found seven registers differing from the RTL | lock, design, bench (832), coverage and mutants pass; the rtl check passes on the netlists of `flow_f` and `flow_g` |
| 61132ad, b2a52d6 | the fill loader works out its stream rules and the `fill_tready` decision for each plane and bank pair from registers, so that the beat's plane and group bits from the port only select the answer | every sign-off run of `flow_f` and `flow_g` missed setup on `fill_tuser` into `fill_tready` (-12.9 ps at best), and placement of 61132ad alone left +3.0 ps with ideal clocks | `scripts/rtl_equiv/run.sh` proves the module equal to bc462c1; lock, design, bench (832), coverage and mutants pass; not yet through layout |

## Targets and results

Function figures come from the RTL of b2a52d6 (`signoff run --only
lock,design,bench,coverage,mutants`). Implementation figures in the
table come from run `flow_g`, the RTL of 9076f04, with the ECO stage of
commit 59e29fd, and from one full `make signoff` on it (both modes, every
corner) at that commit, in 1 hour 50 minutes on ten threads. `flow_g` was
built by `make` from the floorplan to its routed database, in a build
folder that began with `flow_f`'s synthesis, whose input hash is
identical. That folder was copied, and `make gds` and then `make
signoff`, both at 59e29fd, ran the ECO stage, the final views, GDS and the
sign-off command in the copy. Since then the RTL of the fill loader
(61132ad, b2a52d6), the ECO stage (2bbfeb5), the floorplan's outline
(16a8741) and the scan stitch (9a0b5ee) have changed. The design is not
signed off. The verdict was `SIGNOFF OPEN mpc (not signed off): 25 passed;
open: size, slack, electrical`: no item failed, and every miss stands in
`signoff/pending` with its figure. `runs/signoff.csv` is committed as the
command wrote it. An earlier full run on `flow_g` with its first ECO stage
(commit 89b4766) read setup -36.8 ps, hold -8.2 ps and 10 slew pins
(`runs/backend.rst`). The RTL of b2a52d6 and the ECO stage of 2bbfeb5 have
not yet been through a full run: run `flow_h`, `make signoff` at b2a52d6 in
an empty build folder, had reached detailed routing when these figures were
written. At its global route, setup read -3.0 ps on 48 endpoints fed from
the fill port (`flow_g`: -22.4 ps), with no path into `fill_tready` among
them, and hold +3.9 ps. The scan stitch of 9a0b5ee came after `flow_h`'s
commit and was measured to the clock tree stage only, in run `flow_hs`.

| target | specification | measured (`flow_g`, final) | state |
|---|---|---|---|
| throughput, workload run | at least 820 pixels per 1,000 core cycles | 832 | met (RTL) |
| coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | met |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor is argued equivalent at LANES 4 | met |
| clk_core at SS, 30 ps uncertainty, 5% OCV | 1.000 ns | WNS -12.9 ps, 1 endpoint (`fill_tuser[8]` to `u_loader/fill_tready`) | missed by 1.3% |
| clk_pix, 80 ps uncertainty | 2.439 ns | WNS +525 ps | met |
| clk_ring, 300 ps uncertainty | 10.000 ns | WNS +4.33 ns | met |
| hold, 10 ps, SS, TT and FF, both modes | no violation | -2.0 ps at FF on 3 endpoints (4 in shift), port paths from `fill_tdata`; SS +5.5 ps, TT +9.3 ps | missed |
| slew | 0.32 ns | 2 pins over at SS, up to 0.3262 ns; none at TT or FF | missed |
| port buffers | every port | every port | met |
| DRC, LVS, IR drop (3% a rail, 3 mW a bank), routing | clean | drc passes on the 136 of 676 windows that the command ran; lvs, ir, grid, power (137.0 mW) and routing pass | met |
| bank clock advance | at least 48 ps at FF | 60.5 ps at FF, 169.3 ps at SS (clock tree) | met |
| hold buffers on bank inputs | at most 14 a bank | 0 | met |
| size | about 50,000 instances | 186,200 cells at LANES 4 in the synthesised netlist; about 169,930 without buffers and ties | missed, see `runs/synth_lanes.rst` |
| outline | near-square, aspect at most 1.3, 56% start | 252.56 x 252.72 um, aspect 1.00, which `flow_g`'s floorplan derived from its own synthesis; the flow keeps the frozen 252.50 x 252.72 um from 16a8741 on; 56.3% at the floorplan, 63.3% final | met |
| pins | fill west, pixel east, the rest south | as specified, M4 and M5 | met |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; no global-route overflow; 0 routing violations | met |
| scan | 16 chains, 14 core balanced within one flop | 1,606 or 1,607 core flops a chain, 245 pixel, 351 ring; shift simulation passes on the final netlist | met |
| SLVT share | at most 35% of instances | 25.6% (55,501 of 216,410) | met |
| RTL against netlist | equal | equiv passes; the rtl registers compare equal | met |
| layer RC fit | 10% median, 25% 95th percentile | global route 10.40% and 52.33%; placement 31.95% and 69.05% | missed |
| stage margins | each stage within its margin (`flow/stage_margins.csv`, from `flow_e`) | over on one endpoint, a bank address input: placement +254.2 ps against 136, global route +51.0 against 11, routed on global routes +52.1 against 14; the clock tree stage within (+14.4 against 31) | missed |
| gather latency | E0 to lane operand at most 4 cycles | 3 to E3, 4 to the lane input register | met |
| FIFO depth | smallest with no underrun | 25 pairs from the credit loop; `make fifo-test` | met in simulation |

## Status

Closed: the specification, interface and design review (`doc/`), the two
protocol models (`make model`), the reference model, the RTL of every unit at
full size with LANES set to 4, the self-checking bench (all runs passing,
full line and branch coverage, 29 of 30 mutants and 20 of 20 control mutants
caught), the FIFO-level test, and the flow from synthesis to GDS: placement,
clock trees with the banks' early branch, global and detailed routing with
no violations, an ECO stage on the routed database, fill, extraction, final
views and GDS, the hand-off views (`make views`) and the integration notes.
`make signoff` has reached a full verdict in both modes at
every corner on `flow_f` and twice on `flow_g`. On `flow_g` no item fails: DRC,
LVS, IR drop, power, grid, routing, equivalence, crossings, gate-level
simulation, structure, the RTL registers and the constraint audits pass,
and size, slack and slew stay open on their pending rows. Beside it, scan
shift through all 16 chains, the four-state reset check and the targets
pass; the RC fit and the stage margins miss.

The one surviving mutant, at `rtl/mpc_pack.sv` line 96, makes pack pick the
group for pixels 2 and 3 of a group by whether group A's buffer is full,
instead of keeping the group that gave pixels 0 and 1. The two choices
differ only if a group A result arrives in the cycle in which a group B,
whose own A has already left, starts to drain. The issue order rules that
out: the next pair's A loads its planes 1 to 3 only behind that B's plane 3,
so its result comes at least five cycles after the B's. With a probe in
pack, every bench run and random runs with seeds 4 to 40 showed that gap of
five at the least.

The interface specification promised that while the core or pixel domain is
held in reset, reads of its counters return the last snapshot taken before
the reset. The frozen RTL clears the domain's side of the snapshot handshake
with its counters, and the ring node takes the cleared acknowledge as an
answer. In simulation of 280 core and 320 pixel resets of 10 to 500 ns, 960
of the 1,292 reads of `ISSUED` and `BUSY` and 1,100 of the 1,481 reads of
`UNDERRUNS` and `DROPPED` made during a reset returned 0, and the rest a
snapshot from before it. Every read from the sixth `clk_ring` cycle after
the release returned the restarted count. The Registers section of the
interface specification now states this behaviour, with 16 cycles as the
bound, and the `reset_core` and `reset_pix` runs check it. Because the reset
clears the holding register outside the handshake, a reset whose first
source clock edge meets the node's capture edge could, in silicon, leave a
copy that mixes the snapshot and 0, which simulation can't show.

Open (`signoff/pending` holds each with its figure):

- Setup (`flow_g`, -12.9 ps at SS, one endpoint): the path from
  `fill_tuser[8]` into `u_loader/fill_tready` (first ECO stage -36.8 ps,
  `flow_f` -40.0 ps), about 540 ps of logic after the port's 400 ps
  budget. The ECO stage's later capture clock took one buffer, all the
  hold room that the register's short paths from `fill_tuser[0]` and `[1]`
  left. Commits 61132ad and b2a52d6 shorten the logic in the RTL (see
  the freeze table). At `flow_h`'s placement no port path is among the
  worst into `fill_tready`, and at its global route none of its paths
  misses; routed and signed-off figures are not yet measured.
- Hold (`flow_g`, -2.0 ps at FF on 3 endpoints, 4 in shift): port paths
  from `fill_tdata[194]` and `[104]` into `u_loader` registers, and in
  shift `scan_en` into one SE pin (-0.2 ps). The final views read these
  paths met because the flow, with SS and FF loaded together, counts the
  port budgets from a register 10.2 ps after the mean clock arrival at
  FF, where sign-off picks one near the mean at each corner. From
  2bbfeb5 the ECO stage repairs registers fed from input ports by that
  lead on top of the hold margin; not yet run.
- Hold buffers: at `flow_h`'s clock tree stage a quarter of the scan
  links crossed between gated clock branches, and 7,020 hold buffers left
  -40.5 ps. Stitching by clock net (9a0b5ee) cut that to 2,962 buffers and
  -4.4 ps in run `flow_hs`; no run with it has been routed.
- Slew (`flow_g`, 2 pins at SS, up to 6.2 ps over 0.32 ns; none at TT or
  FF), after the ECO stage's repair 5% inside the limit (59e29fd). From
  2bbfeb5 the repair keeps 10% inside; not yet run.
- The ECO stage: its detailed route stops on DRT-1231 on a pin of an
  untouched flop beside the changes. A second route in the same session
  kept the first one's 8,515 violations, so the stage now exits, naming the
  cells, and make runs it again in a new session with their nets cleared;
  `flow_f`'s ECO converged that way, with the first attempt's cell given by
  hand. `flow_g`'s ECO stages of 89b4766 and 59e29fd routed clean at the
  first attempt; that of eb94037 stopped on DRT-1231 at the first attempt
  and was stopped by hand in the second.
- The layer RC fit misses its 95th percentiles and both medians
  (`flow_g`: 10.40% and 52.33% at global route), and the fitted table is not used by the
  flow. No layer table meets the 95th percentile on this block, since wire
  capacitance follows each net's neighbours and OpenRCX lumps a straight
  wire's coupling at one end (`runs/backend.rst`).
- Stage margins (`flow_g`): placement, global route and the routed
  database on its global routes miss their margins on one of the 500
  worst endpoints, a bank address input (global route +51.0 ps over
  11 ps). The loss is in extraction, not in the ECO stage: on the routed
  database before the ECO stage, extracted, the input reads +18.7 ps,
  against +69.4 ps on its global routes and +17.3 ps in the final views.
  The clock tree stage is within its margin.
- Counter snapshots under a reset of their own domain: the core or pixel
  reset clears the holding register that the ring node copies, outside the
  handshake, so a copy taken on the same edge could mix the old snapshot
  and 0 in silicon. Simulation can't show it, and the crossings check
  passes on the structure. A fix changes the frozen RTL and is not made.
- The block is about four times the planned 50,000 instances, above the
  150,000 cells that the limits allow the synthesised netlist.
- No full verdict yet comes from an empty build folder: from an empty
  folder the stages take about five and a half hours on this machine
  before the two-hour sign-off run. `flow_g`'s verdicts come from folders
  that `make` built from the floorplan, with `flow_f`'s synthesis of
  identical input hash. Run `flow_h` (`make signoff NUM_CORES=12
  SIGNOFF_CORES=10` at b2a52d6 in an empty folder) is recorded in
  `runs/backend.rst` as far as it had come.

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
| `make views` | the hand-off views of the final database in `build/views`: GDS, abstract LEF, timing models at SS and FF, netlist, SPEF and the constraints of both modes (`doc/integration.rst`) |
| `make image-final` | the picture of the final database, with its wiring |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make sources` | compares the supply feed points in `signoff/mpc.sources.toml` with the built grid |
| `make fifo-test` | FIFO depth at DEPTH and DEPTH-1 with the depth overridden |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `scripts/rtl_equiv/run.sh REV FILE TOP [WIRE...]` | proves one module of the working tree equal to its form at a git revision with yosys, every register and output matched by name; used for RTL changes after the freeze (outside CI, about four minutes for the loader) |

`build/` holds every result and is never committed; `make` rebuilds it
from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` holds the SRAM's behavioural model |
| `model/` | reference model package |
| `tb/`, `tests/` | top-level testbench, FIFO-level test, tests of the own checks |
| `models/` | Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | synthesis configuration, OpenROAD stages, technology set-up, own checks |
| `signoff/` | sign-off configuration, locked limits, supply feed points and the pending list |
| `runs/` | table of runs, records and report excerpts |
