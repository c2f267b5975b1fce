# Sandanskia-MPC

Sandanskia-MPC is the multi-plane compositor of the headset display
processor. It warps four depth planes of premultiplied RGBA8, each by its
own homography, composites them front to back and hands two RGB10 pixels per
pixel clock to the display timing controller of a 2560x2560, 120 Hz panel.
It is one hardened block, `mpc`, on ASAP7 with eight `fakeram_256x128`
banks and about 190,000 cells, for 1.0 GHz at SS (0.63 V, 100 C). The chip
carries two instances, one per eye.

![final mpc, units coloured: coordinate unit green, loader yellow, crossbar cyan, lanes magenta, gather red, FIFO dark green, ring node blue; banks along the north edge](runs/layout.png)

The picture is the final database of run `flow_n`, routed and filled
(`make image-final`; the unit colours cover most of the wiring); pack is
brown. The loader's queue slots reach up the channels between bank pairs.

The RTL at main (d61bf7b and a5c9561) gathers the next strip before the
release of the one ahead of it, takes the following strip's fill into a
third queue entry and has a FIFO of 32 pairs, so that the block keeps the
panel rate over the warp envelope with perspective along the row. Its
layout run, `flow_o`, did not finish: setup at SS missed by 121.9 ps at
global route on the loader's homography writes from `fill_tuser`, and
the ECO stage stopped on an error at -97.9 ps (`runs/flow_o.rst`). The RTL
at main therefore has no layout and is not signed off.

The last finished layout is run `flow_n`, of the RTL of c765067 (FIFO of
28 pairs), with the flow of 1d32b88. The sign-off command read `SIGNOFF
PASS mpc: 28 passed` on it (`runs/flow_n_signoff.txt`), and Release 2.0 is
that layout (see Release). That RTL underruns inside the warp envelope
(2,085 to 5,888 blank pops in 40 frames at three row starts with
perspective along the row). Of the project's own checks on `flow_n`, the
layer RC fit and the stage margins fail and stand in `signoff/pending`.
The layout, views and implementation figures below are those of `flow_n`.

## Targets and results

Function figures come from the RTL, bench and envelope test at a8aa52a
(`signoff run --only lock,design,bench,coverage,mutants`, `make
envelope-test`, `runs/envelope_bound.rst`). Implementation figures come
from run `flow_n`, the layout of the RTL of c765067, and its sign-off run
(`runs/flow_n.rst`, `runs/flow_n_signoff.txt`), except the synthesised
size of the RTL at main, which comes from `flow_o`.

| target | specification | measured | state |
|---|---|---|---|
| throughput, workload run | at least 820 pixels per 1,000 core cycles | inside the warp envelope, with the core free of credit waits: at most 72.36 cycles a strip (0.884 pixel per core cycle) where strips with the largest beat and replay counts follow each other; 72.12 cycles (0.889) at the three row starts with perspective along the row that underran on c765067, and 73.75 (0.871) with v level just below a texel row; 0.906 to 0.980 on rows whose source phase is drawn at random; 0.933 and 0.946 on 2560-pixel rows; at the panel rate no blank pop in any of the envelope test's twelve inside workloads, where ISSUED/BUSY reads 822 to 973 per 1,000 (`make envelope-test`, `runs/envelope_bound.rst`) | met (RTL); the layout of main's RTL did not finish |
| warp envelope | no underrun inside the block's stated limit | the specification's Warp envelope at LANES 4: scale 0.5 to 0.7 with roll up to 1 degree and perspective h6 and h7 within +-2^-20, scale 0.7 to 0.85 with roll up to 0.25 degree and no perspective, w' 0.75 to 1.5, any source phase, homographies changing on at most one strip in four, 64-pixel strips; slowest strip with perspective 80 cycles (two replays a plane) and four strips at most 296.9 cycles where the count bound holds, against 312.2; shortfall S measured at 38.5 ns, not bounded; LANES 5 has none (see Open) | met for the stated limit (RTL); not laid out |
| coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | met |
| mutants | 26 of 30, 14 of 20 in control logic | 28 of 30, 20 of 20; one survivor is argued equivalent and one is open (see Open) | met |
| size | about 190,000 cells planned (first estimate 50,000 instances), at most 380,000 in the synthesised netlist | 196,980 cells synthesised from the RTL at main (`flow_o`); 188,041 from that of c765067 (`flow_n`; 188,033 as the sign-off command counts them) | met |
| outline | near-square, aspect at most 1.3, 56% start; die area 63,800 to 63,825 um2 | 252.504 x 252.72 um, 63,813 um2, aspect 1.00; 56.8% at the floorplan, 63.3% final | met |
| clk_core at SS, 30 ps uncertainty, 5% OCV | 1.000 ns | WNS +16.2 ps (`u_gather/read_en[6]` to `u_loader/fill_tready`); TT +165 ps, FF +229 ps | met |
| clk_pix, 80 ps uncertainty | 2.439 ns | WNS +566 ps (the flow's final report) | met |
| clk_ring, 300 ps uncertainty | 10.000 ns | WNS +4.33 ns (the flow's final report) | met |
| hold, 10 ps, SS, TT and FF, both modes | no violation | SS +3.7 ps (bank 4's `rd_out[73]` to `u_xbar`), FF +5.6 ps (`u_coord/lane_pair_u[1]` to `u_coord/coordinate_u8[1]`), TT +13.0 ps | met |
| slew | 0.32 ns | 0 pins over at every corner; worst 0.3154 ns at SS (`u_xbar/_18606_/A`) | met |
| clock-path transition | 150 ps at every clock tree pin, every corner, both modes | every pin within; worst 96.7 ps at SS (`clkbuf_leaf_677_clk_core_regs/A`) | met |
| register clock-pin slew | 60 ps at TT | 0 of 23,428 register clock pins over; worst 34.9 ps | met |
| port buffers | every port | every port | met |
| DRC, LVS, IR drop (3% a rail, 3 mW a bank), routing | clean | drc passes on the 136 of 676 windows that the command ran; lvs, ir (1.78% VDD, 2.25% VSS), grid, power (136.5 mW) and routing pass | met |
| bank clock advance | at least 48 ps at FF over the registers that launch into each bank | 56.3 ps at FF, 105.9 ps at SS (`flow_n`'s clock tree stage; not measured on the final database) | met at the clock tree stage |
| bank clock pins | each driven by a buffer of its own beside it | every pin, at most 2.7 um from its buffer | met |
| hold buffers on bank inputs | at most 14 a bank | 0 | met |
| hold cells | every hold buffer of a cell in the technology set-up's hold list (BUFx2_ASAP7_75t_R, BUFx2_ASAP7_75t_L) | 12,196 hold buffers in the final netlist: 12,183 BUFx2_ASAP7_75t_R and 13 BUFx2_ASAP7_75t_L (`make hold-cells`) | met |
| pins | fill west, pixel east, the rest south | as specified, M4 and M5 | met |
| layers | signals M1 to M7, M8 and M9 power only | signals on M2 to M7; no global-route overflow; 0 routing violations | met |
| scan | 16 chains, 14 core balanced within one flop | 1,621 or 1,622 core flops a chain, 250 pixel, 351 ring; shift simulation passes on the final netlist | met |
| SLVT share | at most 35% of instances | 25.8% (55,220 of 214,410) | met |
| RTL against netlist | equal | equiv passes; the rtl registers compare equal | met |
| layer RC fit | 10% median, 25% 95th percentile | global route 12.24% and 46.22%, 1 of 1,000 nets with a load the estimate misses | missed |
| stage margins | each stage within its margin (`flow/stage_margins.csv`) | placement +144.3 ps against 98 and global route +15.7 against 15, both at bank 5's `addr_in[1]`; clock tree +19.7 against 26 and detailed route +15.7 against 17 (`runs/flow_n.rst`) | missed at placement and global route |
| gather latency | E0 to lane operand at most 4 cycles | 3 to E3, 4 to the lane input register | met |
| FIFO depth | smallest with no underrun | 32 pairs from the credit loop, with the worst shortfall measured inside the envelope (38.5 ns at scale 0.85 and roll 0.25 degree with every row's source phase drawn at random, in 71 runs of 4,767 and 9,567 strips, taken as 43.0); `make fifo-test`, `make envelope-test` | met in simulation |

## Status

Closed: the specification, interface and design review (`doc/`), the two
protocol models (`make model`), the reference model, the RTL of every unit at
full size with LANES set to 4, the self-checking bench (all runs passing,
full line and branch coverage, 28 of 30 mutants and 20 of 20 control mutants
caught), the FIFO-level, pack and envelope tests, the flow from synthesis
to GDS with its ECO stage, the hand-off views with their read-back checks
(`make views`, `make views-check`, seen to fail on seven broken views) and
the integration notes. `make signoff` has reached `SIGNOFF PASS` from the
sign-off command on `flow_n`, the layout of the RTL of c765067, and on
`flow_l`, and full verdicts before that on `flow_j`, `flow_h`, `flow_f` and
twice on `flow_g`. On `flow_m` it read `SIGNOFF FAIL` on slew alone, which
the ECO stage's repeated rounds closed on `flow_n`.

Open. The RC fit and stage margin items stand in `signoff/pending`, and
the others fail no check.

- The RTL at main has no layout. Run `flow_o` missed setup at SS by
  121.9 ps at global route (3,111 endpoints). The five worst paths that
  the report lists, and the worst one at placement, clock tree and the
  ECO stage, run from `fill_tuser[3]` into the loader's homography sets,
  whose write enables decode the beat from the port in the same cycle and
  fan out to 1,008 flops an entry; placement had left +2.3 ps with ideal
  clocks on those paths. Which other endpoints fail was not read. The ECO stage stopped on GRT-0703 at -97.9 ps. The next layout
  needs the homography beat registered before it is written into an
  entry, so that the port's input delay and the fan-out fall in different
  cycles, and then a full run and sign-off. Until then the released layout
  is `flow_n`, whose RTL underruns inside the warp envelope.
- Survivor 22 of the mutants (`u_gather.done_last[1]` inverted where
  group A records its finish) is argued equivalent: bit 1 is read only in
  the cycle in which group A finishes the strip's last pair, and the
  mutant changes it only in that same cycle or after, so no release moves.
  Survivor 27 (`mpc_pack`, `index == '0` stuck at 1, so a pair's group
  is chosen from group A's full flag mid-group too) has neither a test
  that kills it nor an argument yet; it differs only if group A fills
  again while group B is half sent.

- The layer RC fit misses at global route, the estimate that the
  requirement binds (`flow_n`: 12.24% and 46.22%; `flow_m`: 12.72% and
  42.78%; `flow_l`: 11.41% and 43.04%; `flow_j`: 10.13% and
  46.37%; with a table written by the current generator and checked on
  the same database, 10.73% and 35.66% on `flow_j` and 10.92% and 35.06%
  on `flow_l`). Four attempts at the cause
  leave long single-load M5 and M6 wires, whose coupling OpenRCX puts at
  the far node, against resistance-bound scan-enable and clock nets, which
  no one value per layer can serve together (`runs/rc_fit.rst`). The
  table that every stage of `flow_n`, `flow_m` and `flow_l` loaded was fitted on `flow_e`. The
  table refitted on `flow_l` is not committed, since it is an input of
  the stages that made the released layout.
- Stage margins: `flow_n` misses at placement (+144.3 ps against 98) and,
  by 0.7 ps, at global route (+15.7 against 15), both at bank 5's
  `addr_in[1]`; the clock tree stage and detailed route are within their
  margins. `flow_l` missed at bank 5's `addr_in[0]` because its clock pin
  is reached 215 ps before its launching register at SS against the 80 ps
  that placement assumes (`runs/stage_margins.rst`); the path was not
  traced on `flow_n`. `flow_m` missed at placement on the coordinate
  unit's clock gate enable, whose clock pin placement takes as ideal
  (clock part +274.7 ps), and at the clock tree stage. The margins are
  those written from `flow_j`. The next layout run needs the clock gates'
  latency and a bank advance nearer to the built one at placement, and
  the table written again; it has not been started.
- Hold leaves +3.7 ps at SS on a bank's read data into the crossbar and
  +5.6 ps at FF on the coordinate unit, and setup at SS +16.2 ps
  (`flow_n`).
- Not met, as measured at LANES 4: perspective along the row at scale
  above 0.7 (at scale 0.85 a row whose v stays just below a texel row
  takes 100.07 cycles a strip, and 20 frames show 6,209 blank pops);
  scale above 0.873 with 64-pixel strips (the footprints leave the
  64-column window); 56-pixel strips at unit scale (supply 0.828 with no
  roll but a shortfall of 84.0 ns, 0.785 at 1 degree). The bench's
  `workload` run (unit scale, 56-pixel strips) lies outside the envelope
  and stays the bench's throughput and power-activity run.
- The envelope rests on measurements as well as on the count bound: the
  period at the largest counts is measured at 12 of the thousands of row
  starts that reach them at each corner, on 3 seeds; strips with
  perspective along the row, which the bound does not cover, are measured
  on three row starts, a level row and random phases (at most 80 cycles a
  strip, two replays a plane); and the shortfall `S` that sizes DEPTH is
  measured on random source phases (38.5 ns in 71 runs at scale 0.85 and
  roll 0.25 degree, taken as 43.0) and is not bounded. The strips that set
  it wait for their fill, which runs close to one beat a cycle at scale
  0.85, so a rarer order of beats may fall further behind.
- LANES 5 has no envelope. With 60-pixel strips in 240-pixel rows the
  mean strip period stays within 67.84 cycles (against 73.17), but the
  shortfall reaches 65.8 ns at scale 0.8 and roll 1 degree and 47.8 ns at
  scale 0.85 and roll 0.25 degree, more than the six-bit pointer codes let
  DEPTH cover.
- The bench runs at LANES 4 only (it overrides no parameter). The LANES 5
  pack and credit loop are covered by `make pack-test`, and the LANES 5
  figures above come from the envelope test's bench built with
  `-GLANES=5 +define+MPC_LANES=5`, whose one run at the panel rate
  (scale 0.85, roll 1 degree, 40 frames of 60-pixel strips) checked
  19,200 pairs against the reference model with no error but failed the
  bench's check that `ISSUED` stays within `BUSY` (38,400 against 35,412),
  which holds only at LANES 4, since five lanes issue up to 1.25 pixels a
  cycle; no target runs that build. A scratch copy with LANES set to 5 in the block and the
  reference model fails
  every bench run within the first frame, with pairs out of place from
  position 12 to 32 on. Its strips of 56 and 64 pixels are not multiples
  of 5, which the strip descriptor requires (the interface
  specification's Fill port section), so this shows that the bench is
  written for LANES 4 and not that the RTL is wrong at LANES 5.
- A hold buffer that setup repair upsized is taken back to a listed cell
  at the end of each stage, after the stage's last setup repair. On
  `flow_l` and `flow_n` no ECO round took one back, so the cost to setup is not
  measured.
- The ECO stage judges register clock pins through a 50 ps limit at SS,
  since the flow loads no typical corner; the sign-off command read
  34.9 ps at TT at worst on `flow_n`.
- The ECO stage loads both corners in one session, so it counts the port
  budgets from one reference pin at both, where the sign-off command takes
  one at each corner.
- Run time of `flow_o`, one make at twelve threads from an empty build
  folder: synthesis to placement 20 minutes, clock tree 25, global route
  26, detailed route 44, then the ECO stage's stop after 9 minutes.
- Run time of `flow_n`, one make at twelve threads from an empty build
  folder: synthesis to placement 20 minutes, clock tree 20, global route
  22, detailed route 49, the ECO stage 62 (two rounds, the first routed
  twice after a DRT-1231 stop, the second found nothing), final report
  and GDS 7, and the sign-off command with the own checks beside it 63, or
  4 hours 5 minutes.
- CI took 19 minutes at f30e93f, alone on the machine, 22.5 at 4433dfb, beside the release run of `flow_n`,
  19.5 at 270dca2, beside `flow_n`'s clock tree stage, 18 at a5cb304, and 16 to 18 minutes at the landings
  before it, but 22 to 23 minutes at earlier commits, against an aim of
  20 (see Building).
- The ECO stage's detailed route can stop on DRT-1231 on a pin of an
  untouched flop beside the changes; the stage then exits naming the
  cells, and make runs it again in a new session with their nets
  cleared. Round 1 of `flow_n` did so once, at one pin.

## Release

Release 2.0 is run `flow_n`'s layout of the RTL of c765067 (FIFO of 28
pairs) with the views that `make views` writes from it
(`doc/integration.rst`), at 4482301. The RTL at main has changed since
(d61bf7b, a5c9561) and has no layout, so no release holds it, and the
released block underruns inside the warp envelope as now specified. `signoff run signoff/mpc.toml --release` on those databases, with
the committed inputs of 4433dfb, read `SIGNOFF PASS mpc: 29 passed`, the
recorded figures of `runs/signoff.csv` included
(`runs/flow_n_release.txt`). The block is released signed off but not
done: the layer RC fit and the stage margins fail on the same run, and
both stand in `signoff/pending`. Its DRC deck ran on 136 of the die's 676
windows, as in every run.

Release 1.0 was run `flow_l`'s layout (RTL of ce0f6b3, FIFO of 27 pairs),
released at d39c957 with `SIGNOFF PASS mpc: 29
passed` on the inputs of 798124b (`runs/flow_l_release.txt`). Its FIFO
covers a shortfall of 33.1 ns with the loop terms of the specification.

## RTL changes after the freeze

The RTL is frozen at commit c530f16. Later RTL changes need a reason from a
report, a review or a failing test. The outline is fixed from that RTL's
synthesis at 252.50 x 252.72 um (the specification's Floorplan section).

| commit | change | reason | checks |
|---|---|---|---|
| 9076f04 | the coordinate unit registers only bits 14:3 of its next-column window bounds, whose low bits always load 3'b111 | synthesis tied those registers off, so the rtl check of `flow_e` found seven registers differing from the RTL | lock, design, bench (832), coverage and mutants pass; the rtl check passes on the netlists of `flow_f` and `flow_g` |
| 61132ad, b2a52d6 | the fill loader works out its stream rules and the `fill_tready` decision for each plane and bank pair from registers, so that the beat's plane and group bits from the port only select the answer | every sign-off run of `flow_f` and `flow_g` missed setup on `fill_tuser` into `fill_tready` (-12.9 ps at best), and placement of 61132ad alone left +3.0 ps with ideal clocks | `scripts/rtl_equiv/run.sh` proves the module equal to bc462c1; lock, design, bench (832), coverage and mutants pass; run `flow_h` met setup at sign-off (+0.17 ps at SS), with no path into `fill_tready` among the worst, and its rtl and equiv checks pass |
| ce0f6b3 | the pack drops exactly the groups of each letter issued before the FIFO write side left reset, and at LANES 5 returns the credit of a pixel it discards; the pop column and row end at or beyond a new, smaller geometry; a configuration target takes a value only once it listens, four cycles after its release, and the ring side sends only to a listening target; `BUSY` leaves out the partner's slots during and right after a credit wait; DEPTH 27 from the worst shortfall measured inside the restated envelope | a pixel reset during a credit wait overfilled the FIFO and lost `pix_sof` pairs; a smaller geometry ran the position on to its wrap (up to 20 ms of blank display); the fill port opened for 30 to 40 ns after a core reset with `CTRL` from before it; `BUSY` read 434 where 941 was due; the stated envelope underran; review findings U1 and U2 | bench tests `pix_reset_credits`, `geometry_shrink`, `ctrl_after_reset`, `busy_credits` fail on fef28de and pass; `reset_core` seeds 2, 11 and 500 now pass; `make pack-test` and `make envelope-test`; lock, design, bench (841), coverage (100%, 100%) and mutants (29 of 30, 20 of 20) pass |
| 159a75a, 01cfc7a | the counter snapshot handshake's source side takes only the ring reset, through a reset synchroniser of its own in each source domain; the holding register has no reset and loads only when it answers a request outside its domain's reset; the counters' clear and the load decision follow the domain reset through one `mpc_sync`; the ring node's copy resets to 0 with a request outstanding | the frozen RTL cleared the holding register in the domain's reset, outside the handshake, so a read could return 0 or, in silicon, a copy mixing the snapshot and 0; the third design review round found that an asynchronously asserted reset on the load enable could load part of the register (T8) | lock, design, bench, coverage (100%, 100%) and mutants (29 of 30, 20 of 20) pass with the bench of 53c4aaf, whose `reset_core` and `reset_pix` fail the old RTL on 25 of 30 and 20 of 24 resets; `flow_k` has taken it through placement and the clock tree stage |
| 984f12a | `SHORTFALL_PS` 43000, so DEPTH is 32, the worst shortfall measured inside the envelope restated at the slowest source phase | a stream that held the slowest source phase on every row underran the stated envelope at scale 0.85 and roll 1 degree (79.1 cycles a strip against 78.05), and rows with random phases fell 42.2 ns behind the drain, against 31.0 | the envelope test of 5029bcd fails on cb80491 (shortfalls of 32.5 and 36.5 ns against 31.0) and passes; `make fifo-test`, `make pack-test`; lock, design, bench (846), coverage (100%, 100%) and mutants (29 of 30, 20 of 20) pass; run `flow_m` |
| c765067 | `SHORTFALL_PS` 34000, so DEPTH is 28, the worst shortfall measured inside the warp envelope bounded by the largest beat and replay counts | the envelope stated at the slowest sampled source phase did not hold between the samples: with perspective along the row, row starts at scale 0.63 to 0.682 and roll 0.9 to 0.95 degree took 78.3 to 78.8 cycles a strip and underran at the panel rate; the envelope that the count bound leaves falls at most 30.0 ns behind the drain | the envelope test of fd1f006 fails with those row starts as inside cases (2,085 to 5,888 blank pops in 40 frames) and passes with them outside; `make fifo-test` (no blank pop at a 34-cycle stall at DEPTH 28, the first at 40); lock, design, bench (859), coverage (100%, 100%) and mutants (29 of 30, 20 of 20) pass; run `flow_n` signs off (`SIGNOFF PASS mpc: 28 passed`) |
| d61bf7b, a5c9561 | the strip behind the head enters the gather as soon as it is ready, before the head's release; a third strip queue entry takes the next strip's descriptor and fill while the two queued strips hold at most 16 rows of every plane, with write-queue tags modulo 4; `SHORTFALL_PS` 43000, so DEPTH is 32 | inside the warp envelope with perspective along the row, row starts at scale 0.63 to 0.682 and roll 0.9 to 0.95 degree took 78.3 to 78.8 cycles a strip and underran at the panel rate: 4 cycles a strip went between strips and a strip with homography beats began its gather about 11 cycles late; with the gap gone, rows with random phases at scale 0.85 and roll 0.25 degree fell up to 38.5 ns behind the drain, against 34.0 | the envelope test of a8aa52a fails on c765067 at those row starts (5,888, 5,837 and 2,085 blank pops in 40 frames) and passes; `make fifo-test`, `make pack-test`, `make model`; lock, design, bench (986), coverage (100%, 100%) and mutants (28 of 30, 20 of 20) pass; run `flow_o` missed setup and stopped in the ECO stage |

## Building

The project needs, on the PATH: `signoff` (the project's sign-off command),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Yosys with its
built-in `read_slang`, Verilator 5, Icarus Verilog, and `rumur` for the
protocol models. `.ci/run` installs the Debian packages it needs and checks
for the rest.

| command | what it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench, coverage and mutants; the FIFO-level test; the pack test at LANES 4 and 5; the envelope test; the stage-margin, RC fit and hold cell checks on made-up inputs and missing inputs; the flow through global placement with its floorplan and scan checks; `signoff run --early` on the placed database; four targets at a time (`TEST_JOBS`) |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | one stage each, a database saved after each; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage to GDS, then `signoff run signoff/mpc.toml` and, beside it, the own checks (`scan-shift`, `xprop`, `targets`, `rc-fit`, `stage-margins`, `hold-cells`, `views-check`); fails where any of them fails; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make views` | the hand-off views of the final database in `build/views`: GDS, abstract LEF, timing models at SS and FF, netlist, SPEF, the constraints of both modes, the technology lists, the RC table and the stage-margin table with their generators (`doc/integration.rst`) |
| `make views-check` | reads each view back with the tool that consumes it: pins against the netlist and Liberty, the LEF placed twice in an empty die, a two-instance wrapper timed at SS and FF, GDS labels, SPEF coverage and the constraints' round trip; part of `make signoff` |
| `make test-views` | each read-back check on a view broken on purpose |
| `make stage-margins-table`, `make rc-fit-table` | write `flow/stage_margins.csv` and `flow/rc_fit.tcl` from a finished run, to be committed; the stages from placement on read both |
| `make image-final` | the picture of the final database, with its wiring |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make sources` | compares the supply feed points in `signoff/mpc.sources.toml` with the built grid |
| `make fifo-test` | FIFO depth at DEPTH and DEPTH-1 with the depth overridden |
| `make pack-test` | the pack's drop of groups issued before a write-side reset and its discarded-pixel credit, alone and with the FIFO, at LANES 4 and 5 |
| `make envelope-test` | the warp envelope's count bound against every row start of the quantized phase lattice at nine corners, and on a bound taken at too small a scale, which must fail; the strip period at the largest counts; workloads inside the envelope with the largest counts on every strip, at three row starts and a level row with perspective along the row, with every row's phase drawn at random and on 2560-pixel rows; fails on a supply below 0.82 pixel per core cycle with the core free of credit waits, on a shortfall over the one that DEPTH is sized for and, at the panel rate, on any blank pop after alignment; checks that four cases outside the envelope underrun or fall short (about a minute and a half) |
| `tests/envelope/bound.py` | the count bound, its check on the phase lattice and the period at the largest counts, behind the specification's Warp envelope tables (`runs/envelope_bound.rst`) |
| `tests/envelope/sweep.py` | sampled source-phase sweeps on the envelope test's bench, run by hand (`runs/envelope_phases.rst`, the records of the envelope as stated before fd1f006) |
| `make hold-cells` | every hold buffer of the final netlist is of a cell in `build/tech/hold_cells.txt`; names each one that is not; part of `make signoff` |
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
tracing the chains (9b9c2c7). At 6c31eb6, beside a detailed route on
twelve threads, it took 23 minutes, and at 80d1ef2, beside an ECO stage,
22. At b462ff4, beside a sign-off run on six threads, it took 17 minutes,
and at 26d0acb, alone, 18.
Synthesis of the full design takes about half of it. The flop swap of the scan stage takes 31 s of
global placement, not the minutes once assumed; a faster version that gave
an identical database saved 7 s and was not taken.

`build/` holds every result and is never committed; `make` rebuilds it
from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, protocol models |
| `rtl/` | SystemVerilog, one module per file; `rtl/model/` holds the SRAM's behavioural model |
| `model/` | reference model package |
| `tb/`, `tests/` | top-level testbench, FIFO-level, pack and envelope tests, tests of the own checks; `tests/cases/` holds the typed inputs of those tests |
| `models/` | Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | synthesis configuration, OpenROAD stages, technology set-up, own checks |
| `signoff/` | sign-off configuration, locked limits, supply feed points and the pending list |
| `runs/` | table of runs, records and report excerpts |
