# Sandanskia-MPC

Sandanskia-MPC is the multi-plane compositor of the headset display
processor. It warps four depth planes of premultiplied RGBA8, each by its own
homography, composites them front to back and hands two RGB10 pixels per
pixel clock to the display timing controller of a 2560x2560, 120 Hz panel.
It is one hardened block, `mpc`, on ASAP7 with eight `fakeram_256x128`
banks, for 1.0 GHz at SS (0.63 V, 100 C). The chip carries two instances,
one per eye.

![final mpc, units coloured: coordinate unit green, loader yellow, crossbar cyan, lanes magenta, gather red, FIFO dark green, ring node blue; banks along the north edge](runs/layout.png)

The picture is the final database of run `flow_h` at b2a52d6, routed and
filled (`make image-final`; the unit colours cover most of the wiring);
pack is brown. The loader's queue slots reach up the channels between
bank pairs.

## RTL freeze

The RTL is frozen at commit c530f16. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed from that RTL's
synthesis at 252.50 x 252.72 um (`doc/plan.rst`, floorplan). Two changes
came after the freeze, each with its reason from a sign-off run:

| commit | change | reason | checks |
|---|---|---|---|
| 9076f04 | the coordinate unit registers only bits 14:3 of its next-column window bounds, whose low bits always load 3'b111 | synthesis tied those registers off, so the rtl check of `flow_e` found seven registers differing from the RTL | lock, design, bench (832), coverage and mutants pass; the rtl check passes on the netlists of `flow_f` and `flow_g` |
| 61132ad, b2a52d6 | the fill loader works out its stream rules and the `fill_tready` decision for each plane and bank pair from registers, so that the beat's plane and group bits from the port only select the answer | every sign-off run of `flow_f` and `flow_g` missed setup on `fill_tuser` into `fill_tready` (-12.9 ps at best), and placement of 61132ad alone left +3.0 ps with ideal clocks | `scripts/rtl_equiv/run.sh` proves the module equal to bc462c1; lock, design, bench (832), coverage and mutants pass; run `flow_h` met setup at sign-off (+0.17 ps at SS), with no path into `fill_tready` among the worst, and its rtl and equiv checks pass |

## Targets and results

Function figures come from the RTL of b2a52d6 (`signoff run --only
lock,design,bench,coverage,mutants`). Implementation figures come from
run `flow_h`: one `make signoff NUM_CORES=12 SIGNOFF_CORES=10
SIGNOFF_FLAGS=--record` at commit b2a52d6 in a fresh clone whose build
folder began empty, through synthesis, every stage, GDS and a full run
of the sign-off command in both modes at every corner. The run was
stopped once, between its routed database and its ECO stage, when a
session ended; the same command then found every earlier stage's input
hash unchanged and went on from the ECO stage (`runs/backend.rst`).
The stages took about five and a half hours on twelve threads and the
sign-off run 1 hour 40 minutes on ten. The design is not signed off. The verdict was
`SIGNOFF FAIL mpc (not signed off): 24 passed; failed: slack, clocks;
open: size, electrical`. The slack item failed on two counts: hold at FF
on one scan link, which its pending row covers, and that row's setup
twin, left with nothing under it once setup was met and since removed.
The clocks item failed on clock-pin slew at TT, which had no row then
and has one now. With the rows as committed, `signoff run signoff/mpc.toml
--only slack,clocks,electrical` on `flow_h`'s final views reads all three
OPEN, every miss under its row. `runs/flow_h_signoff.txt` holds the verdict lines and
`runs/signoff.csv` the figures, as the command wrote
it. Commits after b2a52d6 change the bench (640266a, a test added), the
scan stitch (9a0b5ee), the ECO stage (79bbff8), `make test` (3780ee3)
and records; they have not
been through a full run. Run `flow_i`, the same command from an empty
folder at 7c31921 to its routed database and at 79bbff8 from the ECO
stage on, was lost with its machine during its second ECO round. After
its first round, extracted, the flow read setup -1.0 ps, hold +4.1 ps, 3
slew pins and no register clock pin over 50 ps at SS, where `flow_h`'s
single round had left hold -7.1 ps and 7 slew pins. Run `flow_j`, the
same command at 591f9b8 from an empty folder on twelve threads, repeated
`flow_i`'s figures exactly up to its routed database (with the scan stitch
by clock net, 5,693 hold buffers at the clock tree and global route
against `flow_h`'s 12,783; global route setup -2.3 ps on 20 endpoints,
hold +7.2 ps; 0 routing violations). Its two ECO rounds routed clean, and
its final views read setup +0.78 ps and hold +4.8 ps in the flow's own
view, against `flow_h`'s -3.6 ps and -7.1 ps there. Its sign-off command
was running when these figures were written (`runs/backend.rst`). A full run of the current
flow takes about six hours of stages on twelve threads and 1 hour 40
minutes of sign-off.

| target | specification | measured (`flow_h`, final) | state |
|---|---|---|---|
| throughput, workload run | at least 820 pixels per 1,000 core cycles | 832 | met (RTL) |
| coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | met |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor is argued equivalent at LANES 4 | met |
| clk_core at SS, 30 ps uncertainty, 5% OCV | 1.000 ns | WNS +0.17 ps (`fill_tuser[3]` to `u_loader/strip_hom[874]`); TT +143 ps, FF +221 ps | met |
| clk_pix, 80 ps uncertainty | 2.439 ns | WNS +500 ps (the flow's final view) | met |
| clk_ring, 300 ps uncertainty | 10.000 ns | WNS +4.31 ns (the flow's final view) | met |
| hold, 10 ps, SS, TT and FF, both modes | no violation | -7.1 ps at FF on 1 endpoint in both modes, a scan link between clock branches; SS +5.4 ps, TT +7.3 ps | missed |
| slew | 0.32 ns | 7 pins over at SS, up to 0.3418 ns, on two nets; none at TT or FF | missed |
| clock-pin slew | 60 ps at TT | 73.4 ps and 66.0 ps on two registers far from their leaf buffers; every other register under 40 ps | missed |
| port buffers | every port | every port | met |
| DRC, LVS, IR drop (3% a rail, 3 mW a bank), routing | clean | drc passes on the 136 of 676 windows that the command ran; lvs, ir, grid, power (137.5 mW) and routing pass | met |
| bank clock advance | at least 48 ps at FF | 55.8 ps at FF, 160.0 ps at SS (`flow_h`'s clock tree stage) | met |
| hold buffers on bank inputs | at most 14 a bank | 0 | met |
| size | about 50,000 instances | 185,923 cells at LANES 4 in the synthesised netlist; 169,620 without buffers and ties | missed, see `runs/synth_lanes.rst` |
| outline | near-square, aspect at most 1.3, 56% start | 252.50 x 252.72 um, aspect 1.00, the frozen outline; 56.5% at the floorplan, 63.7% final | met |
| pins | fill west, pixel east, the rest south | as specified, M4 and M5 | met |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; no global-route overflow; 0 routing violations | met |
| scan | 16 chains, 14 core balanced within one flop | 1,606 or 1,607 core flops a chain, 245 pixel, 351 ring; shift simulation passes on the final netlist | met |
| SLVT share | at most 35% of instances | 25.1% (54,694 of 217,532) | met |
| RTL against netlist | equal | equiv passes; the rtl registers compare equal | met |
| layer RC fit | 10% median, 25% 95th percentile | global route 10.70% and 48.28%; placement 34.75% and 69.11% | missed |
| stage margins | each stage within its margin (`flow/stage_margins.csv`, from `flow_e`) | the clock tree stage over on 4 of the 500 worst endpoints (+39.4 ps against 31); placement, global route and the routed database on its global routes within theirs | missed |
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
`make signoff` has reached a full verdict in both modes at every corner
from an empty build folder (`flow_h`), and before that on `flow_f` and
twice on `flow_g`. On `flow_h` setup is met at every corner; DRC, LVS, IR
drop, power, grid, routing, equivalence, crossings, gate-level
simulation, structure, the RTL registers and the constraint audits pass;
hold, slew, clock-pin slew and size miss. Beside it, scan shift through
all 16 chains, the four-state reset check and the targets pass; the RC
fit and the stage margins miss.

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

- Hold (`flow_h`, -7.1 ps at FF on 1 endpoint in both modes): the scan
  link from `u_coord/item_step_u[9]` to `u_loader/strip_hom[1239]` SI,
  launched from the coordinate unit's gated branch 86 ps before the
  capture clock. The flow's final views read the same figure: the ECO
  stage judges the nets it changes on placement estimates and does not
  time them again once routed. No port path misses; the ECO stage's
  repair by the reference-pin lead (2bbfeb5) took the port-fed
  endpoints below 18.5 ps from 340 to 21.
- Hold buffers and scan links between clock branches: `flow_h` needed
  7,020 hold buffers at the clock tree and 5,763 at global route, most on
  scan links. Stitching by clock net (9a0b5ee) cut the clock tree stage's
  to 2,962 in run `flow_hs`; no full run has it yet.
- Slew (`flow_h`, 7 pins at SS, up to 0.3418 ns, none at TT or FF): two
  nets from scan registers' QN that read 0.300 and 0.316 ns before the
  ECO stage, which then sized their inverter loads up and routed them
  again.
- Clock-pin slew (`flow_h`, 73.4 ps and 66.0 ps at TT against 60 ps):
  two registers that the clock tree stage hung on leaf buffers 74 um and
  89 um away. The flow loads no typical corner and its constraints set no
  clock transition limit, so no stage measured it.
- The ECO stage of `flow_h` was one round: what it changed was timed on
  estimates, routed, and not timed again. The stage now runs a second
  round on the first round's extracted result, which copies its input
  when nothing is left to repair, and each round gives a register whose
  clock pin reads over 50 ps at SS a buffer of its own halfway from its
  leaf buffer (`flow/eco.tcl`). Probed on `flow_h`'s final database up to
  the repairs; no full run has it yet.
- The layer RC fit misses its 95th percentiles and both medians
  (`flow_h`: 10.70% and 48.28% at global route), and the fitted table is
  not used by the flow. No layer table meets the 95th percentile on this
  block, since wire capacitance follows each net's neighbours and OpenRCX
  lumps a straight wire's coupling at one end (`runs/backend.rst`).
- Stage margins (`flow_h`): the clock tree stage misses its margin on 4
  of the 500 worst endpoints (+39.4 ps against 31, `u_loader/remaining[15]`);
  the other stages are within theirs. The margins come from `flow_e`,
  which had no ECO stage; `flow_g` missed instead at placement, global
  route and routed, on a bank address input whose loss lay in extraction.
- Counter snapshots under a reset of their own domain: the core or pixel
  reset clears the holding register that the ring node copies, outside the
  handshake, so a copy taken on the same edge could mix the old snapshot
  and 0 in silicon. Simulation can't show it, and the crossings check
  passes on the structure. A fix changes the frozen RTL and is not made.
- The block is about four times the planned 50,000 instances, above the
  150,000 cells that the limits allow the synthesised netlist.
- CI takes about 54 minutes against an aim of 20, most of it in the
  synthesis and placement of the full design (see Building).
- The ECO stage's detailed route can stop on DRT-1231 on a pin of an
  untouched flop beside the changes; the stage then exits naming the
  cells, and make runs it again in a new session with their nets
  cleared. `flow_h`'s ECO stage routed clean at its first attempt.

## Building

The project needs, on the PATH: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Yosys with its
built-in `read_slang`, Verilator 5, Icarus Verilog, and `rumur` for the
protocol models. `.ci/run` installs the Debian packages it needs and checks
for the rest.

| command | what it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, coverage and mutants; the FIFO-level test; the stage-margin and RC fit checks on made-up slacks and missing inputs; the flow through global placement with its floorplan and scan checks; `signoff run --early` on the placed database; four targets at a time (`TEST_JOBS`) |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one stage each, a database saved after each; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/mpc.toml` and, beside it, the own checks (`scan-shift`, `xprop`, `targets`, `rc-fit`, `stage-margins`); fails where any of them fails; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make views` | the hand-off views of the final database in `build/views`: GDS, abstract LEF, timing models at SS and FF, netlist, SPEF and the constraints of both modes (`doc/integration.rst`) |
| `make image-final` | the picture of the final database, with its wiring |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make sources` | compares the supply feed points in `signoff/mpc.sources.toml` with the built grid |
| `make fifo-test` | FIFO depth at DEPTH and DEPTH-1 with the depth overridden |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `scripts/rtl_equiv/run.sh REV FILE TOP [WIRE...]` | proves one module of the working tree equal to its form at a git revision with yosys, every register and output matched by name; used for RTL changes after the freeze (outside CI, about four minutes for the loader) |

`.ci/run` installs what it needs and calls `make test`. At 3780ee3 it
took 54 minutes on five cores beside a detailed route, against 65 minutes
at 591f9b8 with the targets one after another. Synthesis of the full
design takes 14 of them and placement most of the rest, so CI stays well
above its 20-minute aim.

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
