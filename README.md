# Sandanskia-MPC

Sandanskia-MPC is the multi-plane compositor of the headset display
processor. It warps four depth planes of premultiplied RGBA8, each by its own
homography, composites them front to back and hands two RGB10 pixels per
pixel clock to the display timing controller of a 2560x2560, 120 Hz panel.
It is one hardened block, `mpc`, on ASAP7 with eight `fakeram_256x128`
banks, for 1.0 GHz at SS (0.63 V, 100 C). The chip carries two instances,
one per eye.

![final mpc, units coloured: coordinate unit green, loader yellow, crossbar cyan, lanes magenta, gather red, FIFO dark green, ring node blue; banks along the north edge](runs/layout.png)

The picture is the final database of run `flow_j` at 591f9b8, routed and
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
run `flow_j`: one `make signoff NUM_CORES=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record` at commit 591f9b8 in a fresh clone whose build
folder began empty, through synthesis, every stage, GDS and a full run
of the sign-off command in both modes at every corner. The run was
stopped once, by the end of a session during its sign-off command; the
same command then found every stage's input hash unchanged and ran only
the sign-off command and the own checks again (`runs/backend.rst`). The
stages took seven hours on twelve threads and the sign-off command 2
hours 7 minutes on twelve. The design is not signed off. The verdict was
`SIGNOFF FAIL mpc (not signed off): 24 passed; failed: slack, clocks,
electrical; open: size`. Slack, clocks and electrical failed only on
the pending rows left by `flow_h`'s misses, with nothing under them:
setup, hold, slew, capacitance and clock-pin slew are met at every
corner in both modes. Those rows are removed (e6c8872). A second run of
the command on the same views at e6c8872, with the rows as committed,
gave `SIGNOFF OPEN mpc (not signed off): 27 passed; open: size`, with
every other item passing (1 hour 29 minutes on ten threads).
`runs/flow_j_signoff.txt` holds the verdict lines and `runs/signoff.csv`
the figures, as the command wrote it. Commits after 591f9b8 change
`make test` (3780ee3), run the kit's synthesis makefile serially and
speed up the floorplan check (9b9c2c7), and change the pending rows and
records; none of them changes a stage's input hash.
The previous full run, `flow_h` at b2a52d6, missed hold by 7.1 ps at FF,
slew on 7 pins and clock-pin slew on 2 registers (`runs/flow_h_signoff.txt`).

| target | specification | measured (`flow_j`, final) | state |
|---|---|---|---|
| throughput, workload run | at least 820 pixels per 1,000 core cycles | 832 | met (RTL) |
| coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | met |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 20 of 20; the survivor is argued equivalent at LANES 4 | met |
| clk_core at SS, 30 ps uncertainty, 5% OCV | 1.000 ns | WNS +0.78 ps (`u_gather/read_en[6]` to `u_loader/fill_tready`); TT +142 ps, FF +218 ps | met |
| clk_pix, 80 ps uncertainty | 2.439 ns | WNS +500 ps (the flow's final view) | met |
| clk_ring, 300 ps uncertainty | 10.000 ns | WNS +4.31 ns (the flow's final view) | met |
| hold, 10 ps, SS, TT and FF, both modes | no violation | FF +4.8 ps (a scan link in the loader), SS +10.9 ps, TT +12.4 ps | met |
| slew | 0.32 ns | 0 pins over; worst 0.2934 ns at SS | met |
| clock-pin slew | 60 ps at TT | 0 of 23,202 register clock pins over; worst 38.96 ps | met |
| port buffers | every port | every port | met |
| DRC, LVS, IR drop (3% a rail, 3 mW a bank), routing | clean | drc passes on the 136 of 676 windows that the command ran; lvs, ir (1.64% VDD, 1.92% VSS), grid, power (136.7 mW) and routing pass | met |
| bank clock advance | at least 48 ps at FF | 55.8 ps at FF, 160.0 ps at SS (`flow_j`'s clock tree stage) | met |
| hold buffers on bank inputs | at most 14 a bank | 0 | met |
| size | about 50,000 instances | 185,923 cells at LANES 4 in the synthesised netlist; 169,620 without buffers and ties | missed, see `runs/synth_lanes.rst` |
| outline | near-square, aspect at most 1.3, 56% start | 252.50 x 252.72 um, aspect 1.00, the frozen outline; 56.5% at the floorplan, 62.6% final | met |
| pins | fill west, pixel east, the rest south | as specified, M4 and M5 | met |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; no global-route overflow; 0 routing violations | met |
| scan | 16 chains, 14 core balanced within one flop | 1,606 or 1,607 core flops a chain, 245 pixel, 351 ring; shift simulation passes on the final netlist | met |
| SLVT share | at most 35% of instances | 26.1% (54,362 of 208,439) | met |
| RTL against netlist | equal | equiv passes; the rtl registers compare equal | met |
| layer RC fit | 10% median, 25% 95th percentile | global route 10.13% and 46.37%; placement 35.03% and 70.56% | missed |
| stage margins | each stage within its margin (`flow/stage_margins.csv`, from `flow_e`) | the clock tree stage (+36.2 ps against 31) and global route (+14.6 ps against 11) over on 4 of the 500 worst endpoints; placement and the routed database on its global routes within theirs | missed |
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
from an empty build folder (`flow_j`), and before that on `flow_h`,
`flow_f` and twice on `flow_g`. With the pending rows as committed, the
sign-off command reads `flow_j` as open on size alone. On `flow_j` setup and hold are met at
every corner, and slew, capacitance and clock-pin slew are within their
limits; DRC, LVS, IR drop, power, grid, routing, equivalence, crossings,
gate-level simulation, structure, the RTL registers and the constraint
audits pass; size misses. Beside it, scan shift through all 16 chains,
the four-state reset check and the targets pass; the RC fit and the
stage margins miss.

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

Open. The first three items stand in `signoff/pending` with their figures;
the others fail no check.

- The block is about four times the planned 50,000 instances, above the
  150,000 cells that the limits allow the synthesised netlist.
- The layer RC fit misses its 95th percentiles and both medians
  (`flow_j`: 10.13% and 46.37% at global route), and the fitted table is
  not used by the flow. No layer table meets the 95th percentile on this
  block, since wire capacitance follows each net's neighbours and OpenRCX
  lumps a straight wire's coupling at one end (`runs/backend.rst`).
- Stage margins (`flow_j`): the clock tree stage (+36.2 ps against 31)
  and global route (+14.6 ps against 11) miss theirs on 4 of the 500 worst
  endpoints, `u_loader/remaining[23]`; placement and the routed database
  are within theirs. The margins come from `flow_e`, which had no ECO
  stage, and the flow repairs each stage to zero slack rather than to its
  margin, so the margins are measured, not carried by the stages.
- Setup at SS has little margin: +0.78 ps on `flow_j`, from
  `u_gather/read_en[6]` into the register behind `fill_tready` (`flow_h`:
  +0.17 ps on `fill_tuser[3]`). Hold at FF leaves +4.8 ps on a scan link.
- The bank clock pins read 291.4 ps of transition at SS and 276.5 ps at
  FF. The constraints set no clock transition limit, so the targets list
  them as `n/a`; they are within the 0.32 ns electrical limit, and the
  SRAM's typical-only timing model makes their effect an estimate.
- The ECO stage judges register clock pins through a 50 ps limit at SS,
  since the flow loads no typical corner; on `flow_j` the sign-off
  command read 38.96 ps at TT at worst.
- The ECO stage loads both corners in one session, so it counts the port
  budgets from one reference pin at both, where the sign-off command takes
  one at each corner. The stage covers the difference by adding that
  pin's lead over the mean arrival at FF to the hold margin of registers
  fed from input ports (`flow/eco.tcl`). At `flow_j`'s sign-off the worst
  hold path at each corner starts at a register or a bank, not a port.
- Counter snapshots under a reset of their own domain: the core or pixel
  reset clears the holding register that the ring node copies, outside the
  handshake, so a copy taken on the same edge could mix the old snapshot
  and 0 in silicon. Simulation can't show it, and the crossings check
  passes on the structure. A fix changes the frozen RTL and is not made.
- CI takes 23 minutes on the idle machine against an aim of 20 (32 on
  five cores), 9 of them in the synthesis of the full design and 5.5 in
  its global placement (see Building).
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

`.ci/run` installs what it needs and calls `make test`. At c5e2ae1, on
this machine's fifteen cores with nothing else running, it took 23
minutes: synthesis 9, floorplan and grid 3.5, global placement with scan
5.5, and then the floorplan check, its test on a broken database and
`signoff run --early` side by side, about 5 each. The function checks
(lock to mutants, 4 minutes) run beside synthesis. At e6c8872, on five
cores beside a sign-off run, it took 32 minutes (synthesis 13). At
3780ee3 it had taken 54 minutes, since
under `make -j` the kit's synthesis makefile ran yosys twice at once and
the floorplan check spent six minutes looking up library cells while
tracing the chains (9b9c2c7). Synthesis of the full design alone keeps
CI above its 20-minute aim.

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
