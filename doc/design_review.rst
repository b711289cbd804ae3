=====================================================================
Inter-Carrier Interference Canceller: Design Review
=====================================================================

1. Review
=========

The plan was reviewed by readers who had no part in it and worked from the
requirements and the plan alone. Each reading took concrete cases through
the design step by step, recomputed its budgets and kept only faults that
could be shown with a failing case. Findings R1 to R14 come from the first
review, of which R14 was found while the limits were written, and S1 to S6
from a second review of the revised plan. Two findings came from the
implementation: R15 from the first placement of the top and R16 from the
four-state reset check of the top. R17 to R19 come from a review of the
signed-off base revision, and R20 from the port-register skew that the
flow and sign-off read differently. Findings F1 to F5 come from a review of the lowered
partition outline of release 1.1, made from the requirements and the
proposed floorplan before its first layout. Findings G1 and G2 come from
a review of attempt B, a partition of 2072 sites by 654 rows, made from
the requirements and the proposed floorplan. Findings H1 to H3 come from a
review of the first form of change C1 and of the spare plan, made before
the first layout with spares. The release 1.1 layouts of the 64QAM revision
stood in for the layouts with spares, with the cluster points of Spare
Cells, section 4, and the change's gates were added to the routed netlist
of each level and timed on sign-off's parasitics at SS and FF, with up to
2.3 fF of wire on each new net. H1 led to the second form of C1, whose top
part is in the handover and not in the queue.
Findings H4 to H8 come from a review of the second form of change C1, in
which a step-size packet controls adaptation, made from the requirements,
the specification, the interface, the spare plan and the change's mapping
scripts before its layout. The release 1.1 layouts of the 64QAM revision
again stood in for the layouts with spares, with the cluster points of
Spare Cells, section 4. The change's gates were added to the routed
netlist of each level and timed on sign-off's parasitics at SS and FF.
Each new or lengthened net was taken as an RC line of its length in x plus
y, at the resistance and capacitance per um that sign-off's extraction
gives for nets on the same layers (32.5 ohm and 0.167 fF on M2 to M4 and
16.5 ohm and 0.199 fF on M5 to M7 at the top, 53 ohm and 0.184 fF on M2 to
M4 in the partition). Both mappings were evaluated against the RTL of the
second form in all 256 input cases of each level, with the flops' QN
polarity, and agree with it in every carrier. They use spare gates only,
so no scan chain or clock changes, and they add, move or resize no cell
and touch no pin. The base layers, pins, pin order and outline that
[frozen] compares, and the register-by-register comparison of equivalence,
therefore show no failing case beyond those of H3 and H4.

2. Findings
===========

The findings, their fixes and the tests or runs that cover them are listed
in the following table. The status is "covered" when every covering run
exists and passes, "run pending" when a covering run has not been made on
the layout that it needs, and "open" when a covering run misses or cannot
run, with the figure that it gives. Every open figure also stands in the
sign-off pending list.

+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| ID   | Failing case                             | Severity | Fix or reason                              | Covered by                     | Status           |
+======+==========================================+==========+============================================+================================+==================+
| R1   | Carrier 2 runs 20 words behind carrier   | high     | Packets are queued with the index of the   | Top testbench ``skew`` run (56 | covered          |
|      | 1. A modulation packet ahead of word 100 |          | next sample word and handed to the         | words, modulation change,      |                  |
|      | of carrier 1 took effect on arrival, so  |          | partition as the deskew is about to        | preload and freeze) and        |                  |
|      | words 80 to 99 were sliced with the new  |          | release that word. Modulation, freeze and  | ``packets`` run (two and three |                  |
|      | constellation. One modulation register   |          | step travel down the pipeline with the     | packets in a row), checked     |                  |
|      | fed both slicers, so the word at the     |          | word (Specification, sections 4.2 and      | word by word against the       |                  |
|      | switch was sliced two ways.              |          | 6.4).                                      | model.                         |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R2   | At 10 GBd on the 1.4 GHz clock about one | medium   | The decision history advances on valid     | Partition testbench ``gaps``   | covered          |
|      | cycle in nine has no word. A history     |          | words only. The next-word slot waits one   | run against the model, with    |                  |
|      | that shifted in zeros on those cycles    |          | extra cycle, so a one-cycle gap keeps the  | ``latency_cycles`` over every  |                  |
|      | cancelled the symbols on both sides of   |          | successor, and the latency becomes 12      | run.                           |                  |
|      | every gap, about 8% of all symbols,      |          | cycles (Specification, sections 6.1 and    |                                |                  |
|      | against zeros.                           |          | 6.3).                                      |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R3   | A reset while the equalizers keep        | high     | Alignment packets sent on all four         | Top testbench ``reset``,       | covered          |
|      | sending restarts each carrier's word     |          | carriers before one symbol set the word    | ``events`` and ``overflow``    |                  |
|      | count at the first word it sees, which   |          | count. After reset or an overflow, words   | runs: resets in mid-traffic,   |                  |
|      | is a different symbol on each carrier,   |          | are dropped until alignment, and           | overflows with recovery, and   |                  |
|      | so the carriers stay misaligned.         |          | ``fecN_valid`` stays low until all four    | traffic in the first cycle     |                  |
|      |                                          |          | carriers are aligned (Specification,       | after reset.                   |                  |
|      |                                          |          | section 5.2).                              |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R4   | The configuration registers sit behind a | medium   | Reset is ORed into the enable of every     | ``make check-xprop``, the      | covered          |
|      | clock gate enabled by ``config_valid``,  |          | clock gate over registers with a reset     | four-state simulation in which |                  |
|      | which is low in reset, so the            |          | value (Specification, section 9).          | no control output and no       |                  |
|      | synchronous reset never reaches them and |          |                                            | configuration register is      |                  |
|      | they keep their old values.              |          |                                            | unknown after a reset of 2     |                  |
|      |                                          |          |                                            | cycles. Its self-test fails on |                  |
|      |                                          |          |                                            | a setting gate without reset.  |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R5   | A flow SDC that holds ``test_mode`` and  | medium   | Each level's flow SDC has both clocks live | Sign-off timing in ``shift``   | covered          |
|      | ``scan_en`` at 0 hides every scan path.  |          | through the clock multiplexer as exclusive | at both corners on the routed  |                  |
|      | Shift hold at the fast corner then       |          | groups and leaves the test controls free.  | layout of each level, and flat |                  |
|      | appears only at sign-off, after          |          | The ``func`` and ``shift`` SDCs with case  | timing in ``shift``.           |                  |
|      | utilization was counted.                 |          | analysis serve sign-off only, and          |                                |                  |
|      |                                          |          | utilization counts the shift hold buffers. |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R6   | ``rst_n`` was described with             | low      | Assertion and release are both             | Top testbench ``reset`` run:   | covered          |
|      | asynchronous assertion, but every flop   |          | synchronized. The cycles to each effect,   | resets of 1, 2 and 5 cycles,   |                  |
|      | resets synchronously behind the          |          | the minimum length of 2 cycles and the     | alone and in traffic, and      |                  |
|      | synchronizer, so a short low pulse       |          | outcome of a one-cycle pulse are stated    | ``random_start`` run.          |                  |
|      | between edges is lost.                   |          | (Specification, section 8).                |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R7   | A partition sized from synthesized cell  | high     | The outline is sized from the routed       | Routed utilization near 61%    | open, base 58.4% |
|      | area at 66% leaves out scan flops, clock |          | estimate, near 21,600 um2 (about 116 by    | for the base revision and at   | (64QAM 65.9%)    |
|      | gates, the tree, repair buffers and      |          | 186 um), and confirmed on the trial layout | most 66% for the 64QAM         |                  |
|      | taps, about a fifth more. The 64QAM      |          | after scan, tree and repair before it is   | revision, counted from the     |                  |
|      | revision then lands near 78% and cannot  |          | frozen.                                    | routed DEF.                    |                  |
|      | close in the frozen outline.             |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R8   | A 30 um band of top logic along the      | medium   | Every gap is a channel of at most 10 um,   | Floorplan check in CI (channel | covered          |
|      | south edge breaks the 10 um channel      |          | and the top's logic and 16 macros sit in   | widths, macro legality and     |                  |
|      | limit and the 2.5:1 die.                 |          | the channels of a die of 505.872 by        | orientation),                  |                  |
|      |                                          |          | 198.720 um. Macro orientation is chosen on | ``target-channels``, and       |                  |
|      |                                          |          | the trial floorplan.                       | router access to every macro   |                  |
|      |                                          |          |                                            | and partition pin.             |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R9   | With the top grid fed at a few bump      | medium   | The top's supply pins are its M9 straps    | The ``ir`` check at both       | covered, top     |
|      | points, the drop beside the south macros |          | over their full length, M7 straps cross    | levels and ``target-ir``, the  | 1.48% VDD, 1.42% |
|      | (4 mW each in 234 um2) was above 2%. M6  |          | the partitions' M6 pins, and the grid is   | sum of both drops against 3%.  | VSS              |
|      | and M8 both run horizontally, so the     |          | sized for the 64QAM revision's power.      |                                |                  |
|      | top's straps never crossed the           |          |                                            |                                |                  |
|      | partitions' supply pins.                 |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R10  | The partitions' clock insertion delay    | high     | The top's tree reaches each partition's    | ``target-flat``, flat timing   | covered, flat    |
|      | adds to the top's, so ``result_*`` to    |          | ``clk`` pin early by the partition's       | across both levels with the    | port skew 13.0   |
|      | ``fecN_*`` loses it from the 357 ps      |          | insertion delay, so the partition's port   | port skew across levels.       | ps at SS         |
|      | output budget and the exchange sees it   |          | registers lie within 30 ps of the top's    |                                |                  |
|      | as skew.                                 |          | mean arrival.                              |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R11  | The port register skew bar was taken as  | low      | The tree is built to 30 ps and 35.7 ps is  | Port skew figure of each       | covered          |
|      | 36 ps. It is 5% of the period, 35.7 ps.  |          | kept as the bar.                           | level's sign-off and of        |                  |
|      |                                          |          |                                            | ``target-flat``.               |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R12  | Sign-data LMS turns the zero decisions   | low      | A correlation term is skipped when its     | Partition testbench ``edge``   | covered          |
|      | of a missing neighbour into a constant   |          | decision is not valid (Specification,      | runs, west and east, in which  |                  |
|      | sign, so the edge carriers' missing-side |          | sections 6.3 and 7.4).                     | the missing-side taps keep     |                  |
|      | taps drift. Terms beside a gap drift the |          |                                            | their preload values.          |                  |
|      | same way.                                |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R13  | The cell estimates (68,000 per partition | low      | No change. Synthesis settings alone move   | Cell count of each level at    | covered          |
|      | and 28,000 at the top) were asked for as |          | the count by about half, so each ceiling   | first synthesis and after the  |                  |
|      | ceilings in the limits.                  |          | is twice its level's estimate (136,000 and | sizing parameter is set,       |                  |
|      |                                          |          | 56,000). The sizing parameter brings the   | recorded with the runs.        |                  |
|      |                                          |          | count near the estimate, and sign-off fits |                                |                  |
|      |                                          |          | about 110,000 cells in one level.          |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R14  | The sign-off testbench cannot reach      | medium   | The latency goal is locked at the          | ``latency_cycles`` from every  | covered          |
|      | inside the design, and the top adds its  |          | partition, whose testbench measures it at  | partition testbench run, and   |                  |
|      | input stages to the partition's 12       |          | its own ports with the exchange timing of  | the top testbench's latency    |                  |
|      | cycles, so a latency figure taken at the |          | the specification. The top testbench       | assertion in every run.        |                  |
|      | top's ports reads above 13 for a correct |          | checks that port-to-port latency is 17     |                                |                  |
|      | design.                                  |          | cycles, and more only where the release of |                                |                  |
|      |                                          |          | the word before delayed it (Specification, |                                |                  |
|      |                                          |          | sections 5.4, 6.1 and 6.2).                |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R15  | The release decision of the first top    | high     | Each carrier registers its status beside   | The top testbench's latency    | covered          |
|      | RTL combined the status of all four      |          | it, and four identical release copies      | assertion in every run, and    |                  |
|      | carriers across the die in one cycle.    |          | register it again, so every status crosses | setup timing of the top's      |                  |
|      | The top's placement missed setup by 324  |          | the die in a cycle of its own. The top's   | layout.                        |                  |
|      | ps, and every failing path lay on that   |          | input latency becomes 5 cycles, and        |                                |                  |
|      | decision.                                |          | release holds are replaced by one packet   |                                |                  |
|      |                                          |          | per word (Specification, sections 4.2, 5.1 |                                |                  |
|      |                                          |          | and 5.4).                                  |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R16  | The exchange registers were reset by the | medium   | Each exchange register is reset with its   | ``make check-xprop``, the      | covered          |
|      | top's reset, which ends a cycle before   |          | source partition, by that partition's      | four-state reset check of the  |                  |
|      | the partitions' ``rst``. After a reset   |          | reset register (Specification, section 8). | top, and the top testbench's   |                  |
|      | of 2 cycles each register forwarded the  |          |                                            | ``reset`` run, which fails on  |                  |
|      | valid bit that its source partition held |          |                                            | the old reset order.           |                  |
|      | before the reset, and the neighbour took |          |                                            |                                |                  |
|      | stale decisions into its history.        |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R17  | The top's mutant check leaves one        | low      | No change to the design. Carrier 1's west  | The proof in                   | covered          |
|      | survivor: the clock input of the gate of |          | exchange inputs are tied low, so its west  | ``tests/cases/west_stage11``   |                  |
|      | stage 11 of carrier 1's west window held |          | window's FIR selects stay clear and the    | (``prove`` and ``selftest``),  |                  |
|      | at 1, so that stage is never clocked. No |          | west FIR's sums are zero whatever the west | run in CI. From a zero start   |                  |
|      | testbench port shows it.                 |          | taps hold. The window and the west LMS and | only.                          |                  |
|      |                                          |          | taps reach the ports only through that     |                                |                  |
|      |                                          |          | FIR.                                       |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R18  | The four-state reset check ran on RTL    | medium   | The check also runs on the routed netlists | ``make check-xprop`` (gate     | covered          |
|      | only, so a reset fault brought in by     |          | of both levels, with scan flops and clock  | targets) and ``check-xprop-gat |                  |
|      | synthesis, scan or the clock gates of    |          | gates in, and lists by class what stays    | es-selftest``, which fails on  |                  |
|      | the layout would pass it.                |          | unknown.                                   | a setting gate held closed.    |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R19  | The routed top's picture showed mostly   | low      | Both levels are drawn from the routed DEF  | ``make top-picture`` and       | covered          |
|      | the M7 to M9 grid, so the partitions,    |          | with the grid and supplies hidden and the  | ``make carrier-picture``,      |                  |
|      | the deskew macros and the channels could |          | blocks and macros filled.                  | which write the README         |                  |
|      | not be told apart, and the partition had |          |                                            | pictures.                      |                  |
|      | no routed picture.                       |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| S1   | After a gap, an LMS that takes the       | high     | The whole FIR decision window of each      | Partition testbench ``gaps``   | covered          |
|      | decisions for a word's error from a      |          | word, with its valid bits, travels with    | run and ``random`` run with    |                  |
|      | delayed copy of the history, advancing   |          | the word to the LMS (Specification,        | dropped neighbour words,       |                  |
|      | on valid words only, pairs that error    |          | sections 6.3 and 7.4).                     | compared word by word with the |                  |
|      | with another word's decisions.           |          |                                            | model.                         |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| S2   | A reset or overflow that ends after an   | high     | Alignment events are numbered, repeat at   | Top testbench ``events`` and   | covered          |
|      | alignment packet has passed some         |          | least every 4096 words and at least 64     | ``start`` runs: events 64      |                  |
|      | carriers but not others lets the         |          | words apart, and are ignored while release | words apart, a reset between   |                  |
|      | carriers align to different events, or   |          | runs. Release starts only when all four    | them, repeated and partial     |                  |
|      | never align again. Within the            |          | carriers are armed with the same number,   | events, and an alignment       |                  |
|      | equalizers' rules this happens when a    |          | no carrier holds an alignment packet in    | packet in the cycle before a   |                  |
|      | 2-cycle reset drops the alignment packet |          | its input register in the cycle before and | start. The ``realign`` run     |                  |
|      | of event E on carriers 1 to 3 and keeps  |          | no overflow has its return in that cycle   | resets the block in mid        |                  |
|      | it on carrier 4, which lags, so that     |          | or the one before, so no carrier is armed  | traffic so that only the       |                  |
|      | carrier 4 overflows just after the       |          | in the cycle before a start. An overflow   | lagging carrier keeps the      |                  |
|      | others armed with E+1, or when a carrier |          | while release is stopped returns only its  | alignment packet of an event,  |                  |
|      | is armed again in the cycle before       |          | own carrier, and a return never undoes an  | and checks against the model   |                  |
|      | release starts and then pairs its words  |          | arm taken in the two cycles after the      | that the block realigns at the |                  |
|      | and packets with another event.          |          | overflowing word (Specification, sections  | next event that reaches every  |                  |
|      |                                          |          | 5.2 and 5.3).                              | carrier. The ``rearm`` run     |                  |
|      |                                          |          |                                            | puts an alignment packet in    |                  |
|      |                                          |          |                                            | the cycle before a start, with |                  |
|      |                                          |          |                                            | packets queued on the late     |                  |
|      |                                          |          |                                            | carrier and tap preloads that  |                  |
|      |                                          |          |                                            | show which symbols meet, and   |                  |
|      |                                          |          |                                            | checks that every packet       |                  |
|      |                                          |          |                                            | applies at its symbol on every |                  |
|      |                                          |          |                                            | carrier.                       |                  |
|      |                                          |          |                                            | ``make realign-sweep`` repeats |                  |
|      |                                          |          |                                            | the ``realign`` case for event |                  |
|      |                                          |          |                                            | spacings of 64 to 130 words    |                  |
|      |                                          |          |                                            | and lags of 0 to 56 cycles,    |                  |
|      |                                          |          |                                            | and checks that every case     |                  |
|      |                                          |          |                                            | realigns.                      |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| S3   | Configuration packets tagged to words    | medium   | Packets received before alignment, or      | Top testbench ``packets``,     | covered          |
|      | that are dropped before alignment or at  |          | still queued when the carrier is armed or  | ``events``, ``overflow`` and   |                  |
|      | an overflow are lost, applied late, or   |          | an overflow takes effect, become early     | ``start`` runs, with packets   |                  |
|      | block the queue.                         |          | packets. They are handed over while        | before alignment, at a new arm |                  |
|      |                                          |          | release is stopped, and release waits for  | and pending at two overflows.  |                  |
|      |                                          |          | them (Specification, sections 4.2, 5.2 and |                                |                  |
|      |                                          |          | 5.3).                                      |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| S4   | A tap preload written on arrival changes | medium   | The preload travels down the pipeline to   | Partition testbench            | covered          |
|      | the FIR of words already in the          |          | the stage where its word reads the taps,   | ``preload`` run, in which      |                  |
|      | pipeline, and LMS updates from older     |          | and updates of that tap group from words   | frozen taps must equal the     |                  |
|      | words then alter the preloaded taps.     |          | of the 10 cycles before it are discarded   | preload exactly.               |                  |
|      |                                          |          | (Specification, sections 6.4 and 7.5).     |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| S5   | A packet sent while all four carriers    | medium   | A packet never replaces a sample word. It  | Top testbench ``packets`` run, | covered          |
|      | deliver a word every cycle has no        |          | takes a cycle of its own, and its          | with a packet every 9 cycles   |                  |
|      | defined effect on the word count.        |          | carrier's lag counts in the skew limit     | on carrier 1 at full rate, and |                  |
|      |                                          |          | (Specification, sections 4.2 and 5.3).     | ``workload`` run.              |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| S6   | The top's IR-drop check has no figure    | low      | No change. Sign-off counts each hardened   | The top's ``ir`` check once    | covered, drop    |
|      | for the partitions' current.             |          | block at the top with the power of the     | both levels are signed off,    | met, see R9      |
|      |                                          |          | block's own sign-off run, SRAMs included,  | and ``target-ir``.             |                  |
|      |                                          |          | so the partitions' current is drawn at     |                                |                  |
|      |                                          |          | their supply pins. The locked limits need  |                                |                  |
|      |                                          |          | no extra entry.                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| F1   | The die keeps its width of 511.056 um    | high     | No row count at 2096 sites meets both the  | ``make top-check``             | covered          |
|      | and drops to 196.020 um at 644 rows,     |          | aspect and the 64QAM band, so the width    | (``die_aspect``) on the placed |                  |
|      | which is 2.607:1. The top's floorplan    |          | must shrink with the height. A partition   | DEF of every candidate         |                  |
|      | check allows 2.5:1 within 0.05 and fails |          | of 2048 sites by about 655 rows gives a    | outline.                       |                  |
|      | it, as it fails 640 and 648 rows (2.622  |          | die of 500.688 by 198.990 um (2.516:1),    |                                |                  |
|      | and 2.593). At this width the die must   |          | which brings back the channel mouths of    |                                |                  |
|      | be at least 200.41 um high, that is 661  |          | the narrower trial. Until one such top     |                                |                  |
|      | rows, whose core of 20,200 um2 exceeds   |          | routes, the outline of release 1.0 stays.  |                                |                  |
|      | that of the 2061 by 662 trial, which     |          |                                            |                                |                  |
|      | routed the 64QAM revision at 65.3%,      |          |                                            |                                |                  |
|      | below its band.                          |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| F2   | The utilization figures scale the routed | medium   | The row count is taken from routed trials  | The project's utilization      | covered          |
|      | area of release 1.0 by the core. The     |          | of both revisions, not from scaling. No    | script on the routed DEF of    |                  |
|      | core of 644 rows (19,680 um2) equals     |          | candidate puts both revisions in their     | both revisions at each         |                  |
|      | that of the 2048 by 659 trial (19,678    |          | bands, so the base's miss stays in the     | candidate outline.             |                  |
|      | um2), which routed the 64QAM revision at |          | pending list at any of them, and the       |                                |                  |
|      | 66.4% and the base at 58.7%, below the   |          | change rests on the 64QAM band alone.      |                                |                  |
|      | base's floor of 59%. At 640 rows (19,558 |          |                                            |                                |                  |
|      | um2) the core is smaller than that of    |          |                                            |                                |                  |
|      | the 2047 by 656 trial (19,578 um2),      |          |                                            |                                |                  |
|      | which routed the revision at 67.4%. At   |          |                                            |                                |                  |
|      | 648 rows (19,803 um2) it lies between    |          |                                            |                                |                  |
|      | trials at 65.5% and 65.3%, with the base |          |                                            |                                |                  |
|      | at 58.2% to 58.7%.                       |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| F3   | The partition pitch of release 1.0 is    | low      | The floorplan derives the pitch from the   | ``make top-check``             | covered          |
|      | given as 122.688 um (284 steps of 0.432  |          | partition width and the channel limit,     | (``channels``,                 |                  |
|      | um), which is the pitch of the 2048-site |          | 125.280 um in release 1.0 and 123.984 um   | ``macro_legality``) and the    |                  |
|      | trial. Release 1.0 has 125.280 um (290   |          | (287 steps) in release 1.1, as the         | die line of the top's          |                  |
|      | steps). At 122.688 um the channels       |          | floorplan documents give.                  | floorplan log.                 |                  |
|      | between partitions of 115.344 um are     |          |                                            |                                |                  |
|      | 7.344 um, narrower than a deskew macro   |          |                                            |                                |                  |
|      | (8.360 um), the die is 503.280 um wide   |          |                                            |                                |                  |
|      | and the M7 pitch of one sixth of the     |          |                                            |                                |                  |
|      | partition pitch becomes 20.448 um.       |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| F4   | The grid of the proposed floorplan calls | low      | The partition's grid is kept as in release | The whole sign-off of          | covered          |
|      | the partition's M5 and M6 straps         |          | 1.0, with M6 horizontal. At 644 rows each  | ``icic_top`` (its ``ir``       |                  |
|      | vertical. The M6 straps are horizontal   |          | net has 40 M6 straps (42 in release 1.0),  | check) and ``target-ir``, the  |                  |
|      | (0.288 um wide, 4.32 um pitch) and are   |          | and every M7 pair over the partition       | sum of both drops against 3%.  |                  |
|      | the partition's supply pins. Vertical M6 |          | crosses all of them.                       |                                |                  |
|      | straps would run beside the top's        |          |                                            |                                |                  |
|      | vertical M7 straps and never cross them, |          |                                            |                                |                  |
|      | so no via would join the two levels, the |          |                                            |                                |                  |
|      | fault of R9.                             |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| F5   | The seed step holds every register and   | low      | The seed is written again from the closed  | ``make top-check`` and the     | covered          |
|      | clock gate at the coordinates that it    |          | top with the registers over the partitions | placer's legality check on the |                  |
|      | finds in the seed DEF. Given the closed  |          | moved 7.56 um (28 rows) lower, and the     | seeded placement of the base's |                  |
|      | top of release 1.0, it holds 5,108 of    |          | exchange registers are left out of it, so  | top.                           |                  |
|      | the 6,221 registers of the north channel |          | that the placer puts them in their fences  |                                |                  |
|      | in rows above the new core (row tops     |          | at the new pin heights.                    |                                |                  |
|      | over 195.75 um), and 233 of the 588      |          |                                            |                                |                  |
|      | exchange registers beside the lowered    |          |                                            |                                |                  |
|      | upper macros, where no row is left.      |          |                                            |                                |                  |
|      | Every other exchange register stays at a |          |                                            |                                |                  |
|      | pin height of release 1.0.               |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| G1   | The base top is seeded from the placed   | medium   | A make rule builds the seed in a folder of | ``make signoff`` on a clean    | covered          |
|      | top of release 1.0, and the seed DEF is  |          | its own from the outline of release 1.0,   | clone and the CI flow run of   |                  |
|      | a prerequisite of global placement that  |          | unseeded, and ``make signoff`` and CI run  | the top through detailed       |                  |
|      | no rule makes, so a clean checkout stops |          | it ahead of the base top's placement. If   | routing.                       |                  |
|      | there. Making it needs the partition of  |          | that cost is not taken, the base top is    |                                |                  |
|      | 2096 by 672 laid out through routing and |          | placed without a seed and the outline is   |                                |                  |
|      | its three timing views, which the top's  |          | judged on that layout.                     |                                |                  |
|      | floorplan reads, and that top placed     |          |                                            |                                |                  |
|      | through its fifth stage, a second        |          |                                            |                                |                  |
|      | partition flow in every build.           |          |                                            |                                |                  |
|      | Committing the DEF, or the places of the |          |                                            |                                |                  |
|      | 7,047 registers and clock gates that it  |          |                                            |                                |                  |
|      | holds, would put a layout database or a  |          |                                            |                                |                  |
|      | placement that is not found by query     |          |                                            |                                |                  |
|      | into the repository.                     |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| G2   | The proposal rests on channels of 9.936  | high     | The outline is taken only when the seeded  | Routed trial of both tops at   | covered          |
|      | and 9.990 um, and the trial of 2048      |          | base top and the revision's top seeded     | 2072 by 654 (``make top``,     |                  |
|      | sites by 659 rows had the same channels  |          | from it both reach a detailed route        | ``make top-demand``), 0 router |                  |
|      | and mouths. Across mouth 0 both offer    |          | without violations, with the overflow and  | violations.                    |                  |
|      | 132 free M7 tracks, and across the south |          | the demand at every cut compared with      |                                |                  |
|      | channel under it 222, 208 and 156 on M2, |          | release 1.0. Until then the outline of     |                                |                  |
|      | M4 and M6. That top overflowed by 4,121  |          | release 1.0 stays, as for F1.              |                                |                  |
|      | at global route against 1,050 in release |          |                                            |                                |                  |
|      | 1.0. Its nets on M2 under mouth 0 rose   |          |                                            |                                |                  |
|      | from 138 to 199, and the router led nets |          |                                            |                                |                  |
|      | east to west over the middle of          |          |                                            |                                |                  |
|      | ``u_carrier3``, where the top has no     |          |                                            |                                |                  |
|      | horizontal layer and 400 gcells had a    |          |                                            |                                |                  |
|      | capacity of 0. The channel geometry      |          |                                            |                                |                  |
|      | alone does not show that the outline     |          |                                            |                                |                  |
|      | routes, and its partition lies half-way  |          |                                            |                                |                  |
|      | between the two in width.                |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| R20  | The routed repair balanced each input    | medium   | The balance reads the midpoint of each     | ``make top-port-arrival`` on   | covered          |
|      | gate to within 15 ps of the mean, and    |          | register's rising clk arrival, as the mean | both tops against sign-off's   |                  |
|      | sign-off read carrier 3's input          |          | counts it, on an extraction that reaches   | parasitics (Run Record: Port   |                  |
|      | registers 63.2 ps (run 33) and 38.0 ps   |          | the timer, and reads the group again after | Registers as the Flow and      |                  |
|      | (run 81) ahead of it. The balance read   |          | each edit. The fixed buffers ahead of      | Sign-off Read Them) and the    |                  |
|      | each register's late arrival, on a clock |          | every input gate are gone. The constraints | whole sign-off of both rebuilt |                  |
|      | tree without wires, against a mean of    |          | are read again on the extracted layout     | tops.                          |                  |
|      | midpoints, which at SS is 54 to 57 ps    |          | before the repair. The layout tool's       |                                |                  |
|      | later than the midpoint.                 |          | extraction still reads a group up to 3.7   |                                |                  |
|      |                                          |          | ps off sign-off's.                         |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| H1   | The top part of C1 misses setup at SS in | high     | No arrangement of spares mends it, because | Setup in ``func`` at SS of the | covered          |
|      | any netlist form. Accept already carries |          | pop alone arrives after the time that      | C1 top, and the same netlist   |                  |
|      | the revision top's worst path, 12.3 ps   |          | accept needs and the change may not add or | timing of the rule that        |                  |
|      | into                                     |          | resize cells. The top part of C1 is        | replaces it on the revision's  |                  |
|      | ``u_queue2.gen_entry[5].u_entry_gate``   |          | replaced, before its patch and layout, by  | sign-off parasitics.           |                  |
|      | (55.3, 21.7 and 24.2 ps in queues 1, 3   |          | a rule whose join point has setup slack at |                                |                  |
|      | and 4), because it crosses the partition |          | SS for the spares, about 20 to 35 ps a     |                                |                  |
|      | to the entry gates in the north channel. |          | gate plus the wire to a cluster 9 to 16 um |                                |                  |
|      | The new term brings in pop, which        |          | away. Each candidate is timed in this way  |                                |                  |
|      | settles 55 to 146 ps later than the      |          | before it is chosen. The queues' push,     |                                |                  |
|      | accept gate's output must. With the      |          | accept and pop cones do not qualify.       |                                |                  |
|      | spares' gates added to the routed        |          |                                            |                                |                  |
|      | netlist and timed on sign-off's          |          |                                            |                                |                  |
|      | parasitics, pop ORed into the not-full   |          |                                            |                                |                  |
|      | input reads -123 to -155 ps with no wire |          |                                            |                                |                  |
|      | and -141 to -172 ps with 2.3 fF (13 um,  |          |                                            |                                |                  |
|      | the distance to the planned points) on   |          |                                            |                                |                  |
|      | each new net, at 58 endpoints. The form  |          |                                            |                                |                  |
|      | after the accept gate reads -108 to -162 |          |                                            |                                |                  |
|      | ps and -153 to -196 ps. Hold at FF keeps |          |                                            |                                |                  |
|      | more than 150 ps. The load added to pop  |          |                                            |                                |                  |
|      | takes queue 4's handover gate from 32.3  |          |                                            |                                |                  |
|      | to 16.8 ps.                              |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| H2   | The change's netlist form names nets     | medium   | Each copy is mapped from its register      | Equivalence of both C1 levels  | closed           |
|      | that synthesis did not keep. No queue    |          | names and the cells that they drive, and   | to the patched RTL (sign-off's |                  |
|      | has a push net, and each copy is built   |          | the record gives each copy's form. The     | ``equiv`` and ``rtl``, and the |                  |
|      | differently. Accept is an OAI211 with    |          | planned form equals the RTL for all 16     | project's equivalence run).    |                  |
|      | not-full on C in ``u_queue1``            |          | occupancy values, so it needs no           |                                |                  |
|      | (``_26441_``), an AND4 with not-full on  |          | reachability argument. The partition takes |                                |                  |
|      | B and 12 loads in ``u_queue2``           |          | 3 spares of one cluster: a NOR3x1 on the   |                                |                  |
|      | (``_26084_``), an OAI211 with not-full   |          | QN of ``step[44]`` to ``step[46]``, a      |                                |                  |
|      | split over A1 and A2 in ``u_queue3``     |          | NAND2x1 with the inverted ``step[47]``,    |                                |                  |
|      | (``_26463_``) and an AND3 with 8 loads   |          | and a NAND2x1 with the QN of               |                                |                  |
|      | in ``u_queue4`` (``_25951_``). The       |          | ``freeze[13]`` into ``freeze[14]/D``.      |                                |                  |
|      | planned form, accept ORed with ``push &  |          |                                            |                                |                  |
|      | pop & occupancy[3]``, then takes 4 or 5  |          |                                            |                                |                  |
|      | gates a queue and moves up to 12 pins,   |          |                                            |                                |                  |
|      | against 2 gates and one pin for pop ORed |          |                                            |                                |                  |
|      | into not-full. In the partition          |          |                                            |                                |                  |
|      | ``step[13]`` is ``u_control.step[44]``   |          |                                            |                                |                  |
|      | to ``step[47]``, and every flop has QN   |          |                                            |                                |                  |
|      | only.                                    |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| H3   | A reconnection changes M1 and the layers | low      | Nets that only gain a load keep their      | ``frozen`` (``layers`` and     | open in part     |
|      | of the touched nets. Every cell pin is   |          | wires, and the new connections and the     | ``base_layers``) in both C1    |                  |
|      | on M1, and each net lands on it with a   |          | touched tie nets are routed on M2 to M4.   | sign-off configurations.       |                  |
|      | VIA12 that the DEF records on M1 (``NEW  |          | The [frozen] layers are V4 to M6 in the    |                                |                  |
|      | M1 ( 16335 122895 ) VIA12`` on           |          | partition and V4 to M9 at the top, and the |                                |                  |
|      | ``_025063_``, the net into               |          | record lists M1 (via landings), V1 to V3   |                                |                  |
|      | ``freeze[14]/D``). The nets that C1      |          | and M2 to M4 as changed.                   |                                |                  |
|      | touches route on M2 to M4, except the QN |          |                                            |                                |                  |
|      | net of ``step[44]`` and the inverted     |          |                                            |                                |                  |
|      | ``step[47]``, which also use M5, so      |          |                                            |                                |                  |
|      | rerouting them whole changes M5. A       |          |                                            |                                |                  |
|      | cluster's tie net, which loses the pins  |          |                                            |                                |                  |
|      | that a change takes, is rerouted as a    |          |                                            |                                |                  |
|      | whole. The partition has no layer above  |          |                                            |                                |                  |
|      | M6, so a held M8, V8 or M9 holds nothing |          |                                            |                                |                  |
|      | there.                                   |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| H4   | The top part of C1 misses setup at SS in | high     | The decode reads the D nets of each        | Setup in ``func`` at SS and    | covered          |
|      | carrier 4 and breaks the slew and        |          | carrier's eight configuration registers,   | hold at FF of the C1 top, its  |                  |
|      | capacitance limits. The mapping decodes  |          | which carry the stage registers' values in | electrical check (slew and     |                  |
|      | each carrier beside the mean place of    |          | true polarity (one or three inverters from | capacitance), and ``frozen``   |                  |
|      | its eight stage registers, and on        |          | QN in all 32) and stand within 2 um of     | (``layers``) in the C1 top's   |                  |
|      | release 1.1 those registers are          |          | each other, 11 to 13 um from a south       | sign-off configuration.        |                  |
|      | scattered. Carrier 4's                   |          | cluster. Step 15 is NOR3 of                |                                |                  |
|      | ``stage_address[0]`` and                 |          | ``address[1]``, NAND2 (``data[3:2]``) and  |                                |                  |
|      | ``stage_data[3]`` stand in the           |          | NAND3 (``data[1:0]``, ``address[2]``),     |                                |                  |
|      | south-east corner, so its mean lies      |          | inverted, and an OAI21 takes it with       |                                |                  |
|      | inside ``u_carrier4`` and the decode     |          | ``address[3]``, which arrives last from    |                                |                  |
|      | takes the north cluster at (467.4,       |          | the stage across the die, and with address |                                |                  |
|      | 193.6) um, 229 and 226 um from those two |          | 0's own D net through an inverter, into    |                                |                  |
|      | registers (91 um from three others).     |          | the D pin. That is 6 gates of one cluster  |                                |                  |
|      | Their QN nets then carry 52.3 and 51.9   |          | and no long net. On release 1.3's layouts  |                                |                  |
|      | fF (limit 46.08 fF) at 670 to 777 ps of  |          | the C1 top reads +15.3 ps of setup at SS   |                                |                  |
|      | slew (limit 320 ps), and                 |          | and +3.6 ps of hold at FF on OpenRCX's     |                                |                  |
|      | ``u_handover4.config_address[0]`` reads  |          | extraction, and it equals the RTL for all  |                                |                  |
|      | -216.4 ps at SS, against +355.5 ps       |          | 256 stage values, as the planned form      |                                |                  |
|      | before. At half the extracted wire per   |          | does.                                      |                                |                  |
|      | um it reads +86.5 ps, but the slews stay |          |                                            |                                |                  |
|      | at 421 to 433 ps. Carriers 1 to 3 read   |          |                                            |                                |                  |
|      | +152.1, +235.7 and +159.2 ps, with 29 to |          |                                            |                                |                  |
|      | 38 um from the registers to the decode   |          |                                            |                                |                  |
|      | (89 um for carrier 3's                   |          |                                            |                                |                  |
|      | ``stage_address[3]``), and hold at FF    |          |                                            |                                |                  |
|      | keeps at least 148.9 ps. The long net is |          |                                            |                                |                  |
|      | 202.7 um (231.2 um in carrier 4), which  |          |                                            |                                |                  |
|      | the BUFx4 drives at 41 to 47 fF and 144  |          |                                            |                                |                  |
|      | to 161 ps of slew, and more than 80% of  |          |                                            |                                |                  |
|      | the M7 tracks over each partition are    |          |                                            |                                |                  |
|      | free at mid-height. That net also puts   |          |                                            |                                |                  |
|      | V4 to V6 and M5 to M7 into the top's     |          |                                            |                                |                  |
|      | change, so the held layers that H3 gives |          |                                            |                                |                  |
|      | the top fail.                            |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| H5   | The partition part of C1 misses setup at | high     | ``config_*`` get an input budget of their  | Setup in ``func`` at SS and    | covered          |
|      | SS against the partition's budget of 400 |          | own as inputs from a top register, which   | hold at FF of the C1 partition |                  |
|      | ps on ``config_*``. Those paths keep     |          | the Constraints document derives as 190 ps | with the port budgets of its   |                  |
|      | only +48.2 ps at ``u_config.freeze`` and |          | (section 4.3), for example 250 ps as       | sign-off configuration, and    |                  |
|      | +62.3 ps at ``u_config.word_freeze``,    |          | ``rst`` has. The top reads +262 to +310 ps | ``target-flat`` on the C1      |                  |
|      | and the mapping adds a NAND2 and an      |          | at the partitions' ``config_*`` pins at SS | levels.                        |                  |
|      | INVx2 in series after the existing cone. |          | on release 1.1, so it can carry that. At   |                                |                  |
|      | The decode needs both NAND2 of the       |          | 250 ps the planned form still misses by    |                                |                  |
|      | cluster nearest the registers (20 um     |          | 4.1 ps, on the ``rst`` path, and the form  |                                |                  |
|      | away), so the two NAND2 in front of the  |          | on the OAI22's A2 input reads +100.3 and   |                                |                  |
|      | registers come from a second cluster 22  |          | +114.4 ps at SS and +27.6 and +12.7 ps of  |                                |                  |
|      | um to the west and each register's D     |          | hold at FF. It takes 5 gates (NOR3, NAND3  |                                |                  |
|      | runs about 22, 31 and 20 um through the  |          | and NOR2 beside the port buffers, NOR2 and |                                |                  |
|      | two clusters. The decode's inputs run 58 |          | INVx2 beside the registers), moves one     |                                |                  |
|      | to 67 um from the port buffers. The two  |          | existing pin, and equals the RTL in all    |                                |                  |
|      | registers read -125.4 and -101.6 ps at   |          | 256 input cases.                           |                                |                  |
|      | SS (+16.9 and +33.3 ps with no wire at   |          |                                            |                                |                  |
|      | all), and hold at FF keeps +90.6 and     |          |                                            |                                |                  |
|      | +72.7 ps. A form in one cluster reads    |          |                                            |                                |                  |
|      | -83.6 and -67.6 ps. A form that ORs the  |          |                                            |                                |                  |
|      | step write into the freeze register's    |          |                                            |                                |                  |
|      | own QN at the A2 input of the OAI22 that |          |                                            |                                |                  |
|      | selects its next value (``_126767_`` on  |          |                                            |                                |                  |
|      | release 1.1), decoded beside the port    |          |                                            |                                |                  |
|      | buffers, reads -49.7 and -35.6 ps.       |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| H6   | Under the second form a step-size packet | medium   | The specification states the new rule as a | The change's testbench runs at | covered          |
|      | of 0 to 14 ends a freeze, which it never |          | change of the freeze packet (sections 4.1  | both levels, compared word by  |                  |
|      | did. In the top testbench's ``packets``  |          | and 6.4 and the change's own section),     | word with the patched model,   |                  |
|      | run carrier 2 gets freeze 1 and, 70      |          | with the freeze, preload and step sequence | and seen to fail on the 64QAM  |                  |
|      | words later, a preload and then a step   |          | as a case in the Interface's table of      | revision.                      |                  |
|      | of 4, with no freeze 0 after them. In    |          | change C1. The change's test runs that     |                                |                  |
|      | the 64QAM revision carrier 2 stays       |          | sequence at both levels, and the top       |                                |                  |
|      | frozen, with that preload, to the end of |          | testbench's expected outputs follow the    |                                |                  |
|      | the run. Under C1 they adapt with        |          | patched model.                             |                                |                  |
|      | exponent 4 from the word after the       |          |                                            |                                |                  |
|      | preload. A host that freezes, loads taps |          |                                            |                                |                  |
|      | and sets the exponent that it wants for  |          |                                            |                                |                  |
|      | later loses the freeze at the step       |          |                                            |                                |                  |
|      | packet in the same way.                  |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| H7   | The rule that a step exponent of 15      | medium   | The specification says that exponent 15    | The change's test, seen to     | covered          |
|      | stops adaptation adds nothing that the   |          | already updates no tap, and states as the  | fail on the 64QAM revision and |                  |
|      | ports show, because the 64QAM revision   |          | change what is seen at the ports: a step   | to pass on C1, at both levels. |                  |
|      | already updates no tap at 15. The LMS    |          | 15 is taken as freeze 1, the exponent in   |                                |                  |
|      | shifts the 14-bit correlation sum right  |          | force stays, and a later freeze 0 resumes  |                                |                  |
|      | by the exponent, which at 14 and 15      |          | at that exponent. The change's test that   |                                |                  |
|      | leaves 0 or -1, and the rounding carry   |          | must fail on the 64QAM revision uses this  |                                |                  |
|      | is then the sum's sign, so every tap     |          | sequence or that of H6.                    |                                |                  |
|      | keeps its value (Specification, section  |          |                                            |                                |                  |
|      | 7.4). The second form therefore differs  |          |                                            |                                |                  |
|      | from the revision only where step and    |          |                                            |                                |                  |
|      | freeze packets mix. After reset          |          |                                            |                                |                  |
|      | (exponent 8), a step of 15 and then a    |          |                                            |                                |                  |
|      | freeze 0 leave the revision at exponent  |          |                                            |                                |                  |
|      | 15 with every update 0, while under C1   |          |                                            |                                |                  |
|      | the taps adapt at exponent 8 from the    |          |                                            |                                |                  |
|      | freeze 0's word, an exponent that the    |          |                                            |                                |                  |
|      | host did not send last.                  |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+
| H8   | The top's clusters do not reach every    | low      | The plan states the reach that the top's   | ``reports/spares.rpt`` of the  | covered          |
|      | cell within about 20 um, as the spare    |          | points give, or the north channel takes    | top with spares, and the       |                  |
|      | plan states (Spare Cells, section 3).    |          | four points over each partition like the   | timing of each change's        |                  |
|      | From release 1.1's placement and the     |          | south channel. Each candidate change is    | candidates.                    |                  |
|      | plan's cluster points, 11,201 of the     |          | timed with its real distances before it is |                                |                  |
|      | top's 37,533 cells (30%) lie more than   |          | chosen, as for H1.                         |                                |                  |
|      | 20 um from the nearest point (x plus y), |          |                                            |                                |                  |
|      | up to 64.1 um. The north channel has two |          |                                            |                                |                  |
|      | points over each partition, 57 um apart, |          |                                            |                                |                  |
|      | and the stage registers of carriers 1    |          |                                            |                                |                  |
|      | and 2 lie 29 to 38 um from theirs. In    |          |                                            |                                |                  |
|      | the partition the farthest cell is 26.6  |          |                                            |                                |                  |
|      | um from a point, and 11% lie beyond 20   |          |                                            |                                |                  |
|      | um.                                      |          |                                            |                                |                  |
+------+------------------------------------------+----------+--------------------------------------------+--------------------------------+------------------+

3. Evidence
===========

The function checks were run again on both levels at commit ``ba963a6``.
The results are listed in the following table.

===================================  ================  ===========================================
Command                              Level             Result
===================================  ================  ===========================================
``signoff run --only design,bench``  ``icic_carrier``  design 14 of 14, bench 10 runs in BENCH
                                                       PASS, ``latency_cycles`` 12
``signoff run --only design,bench``  ``icic_top``      design 14 of 14, bench 10 runs in BENCH
                                                       PASS, 8.000 symbols per cycle
``make check-xprop``                 ``icic_carrier``  PASS, 895 checks, none unknown after reset
``make check-xprop``                 ``icic_top``      PASS, 9,133 checks, none unknown after
                                                       reset
``make check-xprop-selftest``        ``icic_carrier``  PASS, the check fails on a setting gate
                                                       without reset
===================================  ================  ===========================================

The layout statuses rest on the run records and the pending list, not on
runs made for this table. Their figures are those of release 1.2 (commit
``b19d95c``), whose ``make signoff SIGNOFF_RELEASE=1`` rebuilt both
revisions and change C1 from a clean clone and signed off the partitions
(runs 121, 122 and 123) and the tops (runs 124, 125 and 126) with the
release bars. Flat timing, drop and channel figures come from the target
scripts of that ``make signoff`` on the same sign-off outputs. The figures
are listed in the following table.

=================  ===================================================  ============================================
Finding            Figure                                               Source
=================  ===================================================  ============================================
R5, R11            both levels of both revisions and of C1 signed off   Runs 121 to 126
                   in both modes at all corners, with port-register
                   skew of 16.8 ps (partition) and 16.4 ps (top) for
                   the base and 8.6 ps and 24.0 ps for the 64QAM
                   revision
R7                 base 58.5% routed (run 121) and 64QAM revision       Run Record: Base Layers With Spare
                   66.6% with its 476 spare cells, 66.3% without (run   Cells, Release 1.2, and Run Record: Area
                   122), both in the pending list                       Recovery of the 64QAM Partition
R8                 channels 9.936 to 9.990 um, 0 router and DRC         Runs 124 and 125, and ``target-channels``
                   violations at both tops
R9, S6             partition 0.57% VDD and 0.59% VSS (run 121), top     ``target-ir`` on runs 121 and 124
                   1.60% and 1.70% (run 124), sum 2.17% and 2.29%
                   (base)
R9, 64QAM          partition 0.53% and 0.58% (run 122), top 1.38% and   ``target-ir`` on runs 122 and 125
                   1.44% (run 125), sum 1.91% and 2.02%
R10, R15           flat setup +13.6 ps and hold +6.0 ps, port skew      ``target-flat`` on runs 121 and 124, and on
                   across levels 18.5 ps at SS and 11.4 ps at FF        runs 122 and 125
                   (base), and +15.1 ps, +3.3 ps, 30.8 ps and 19.1 ps
                   (64QAM revision)
H1 to H8           change C1 signed off at both levels, setup +13.5     Runs 123 and 126, ``make c1-diff``
                   and +19.7 ps at SS, hold +3.3 and +13.7 ps at FF,
                   5 and 60 nets routed again
=================  ===================================================  ============================================

R7 stays open because its two figures cannot both be met. The 64QAM
revision grows the partition's synthesized area by 13.4% after its tap
products were redesigned (16.8% before), where the plan assumed 8%, so the
outline that puts the revision in its band of 65.5% to 66.5% puts the base
below its own. Release 1.1 froze that outline at 2072 sites by 654 rows,
with the revision at 65.9% (run 104) and the base at 58.4% (run 103), and
both tops closed in it (runs 109 and 110). The project's utilization check
judges the base against 59 to 63%, and the miss stands in the pending list
(Run Record: Outline of Release 1.1, section 6). Release 1.2's spare cells
took the revision to 66.6%, 0.1% over its band, where its routed hold
repair also padded ends that met the margin. Release 1.3's base layers
(``LAYOUT_RELEASE=1.3``) pad only the ends under it, which gives 66.2%
with every spare (Run Record: Area Recovery of the 64QAM Partition).

R9 was open after the first whole sign-off of the top, whose grid left
5.32% of drop at the deskew macros and in the south channel. The grid of
commit 56c8ca9 met it (Run Record: Top Sign-off, section 3). On the
release 1.2 layouts, each revision with its own partitions' power, the two
levels sum to 2.17% and 2.29% for the base and 1.91% and 2.02% for the
64QAM revision. R10 was open on the flat port skew at SS (40.0 ps on the
4928bab layout). The release 1.2 layouts read 18.5 ps at SS and 11.4 ps at
FF on the base and 30.8 ps and 19.1 ps on the revision, inside the bar of
35.7 ps. Release 1.1's flat hold of +1.2 ps at FF was a path at the top,
which the routed repair read 13.2 ps better on its own extraction (Run
Record: Hold Path of Release 1.1). Release 1.2 reads it at +7.9 ps, at the
cost in hold cells that Run Record: Hold Repair of Release 1.2 explains.

R16 was found by ``make check-xprop-top``, which failed with 12 signals
unknown after a reset of 2 cycles. A reset of 3 cycles passed, which
confirmed the cause. The top testbench had passed, because its model
reset the exchange registers in the same way, and its ``reset`` run now
fails on the old RTL with 175 mismatches (Run Record: Exchange Registers
Released Early From Reset, sections 1 and 2). The four-state check also
runs on the routed netlists of both levels and passes (Run Record:
Four-State Reset Check on the Routed Netlists, section 2).

R17 is proved from a start of zeros in four parts, each checked by a tool
and each seen to fail on a bad input. From an arbitrary power-up state the
taps can first differ only after a word has cleared the west selects,
which is argued and not proved.

R13 rests on the cell counts of the synthesis run record and the
partition's 62,729 cells at sign-off.

H1 to H8 rest on release 1.2's layouts with spare cells and on change C1's
second form. H1 and H2 are closed with the first form, whose queue rule no
spare arrangement could time. H4 and H5 are covered by the whole sign-off
of C1's levels: the top's decode beside the configuration registers and
the partition's one NOR2 on the existing write decode left setup at
+19.7 ps and +13.5 ps at SS and hold at +13.7 ps and +3.3 ps at FF (runs
120 and 117), with the input budget of ``config_*`` at 400 ps. H3 is open
in part. Nets that only gain a pin keep their wires, and every other net is
held during the detailed route, so only the change's nets are routed again
(5 in the partition, 60 at the top, ``make c1-diff``). The router still
lays each touched net again whole, and those nets ran on every signal
layer of the partition, so the partition holds no layer; the top holds V7
to M9, which sign-off's ``frozen`` check found unchanged. H6 and H7 are in
the specification, section 14, and the change's tests ``step_freeze`` and
``step_packet`` fail on the revision and pass with C1. H8 is covered by four
north clusters over each partition and by the reach in Spare Cells, section
3, which ``scripts/spare_reach.py`` measures on the routed layouts.

The review of release 1.2's layouts found four faults, F1 to F4, which
release 1.3's base layers (``LAYOUT_RELEASE=1.3``) address. F1, the tops'
hold cells, was traced to the hold repair's padding of ends that met its
margin and to the two extractions' split, which OpenRCX's far-node
capacitance causes. With the recovery the tops hold 5,103 and 6,216 hold
cells on OpenRCX's reading (Run Record: Hold Repair of Release 1.2, and
runs 155 and 156). F2, the 64QAM partition's utilization, is 66.2% with
every spare and signed off (run 154). F3, C1's layers, is closed on these
layouts with no layer above M4 changed at either level (runs 157 and 158,
``make c1-diff``). F4, shut-in spare pins, is checked by ``make
check-spare-pins``, which fails on release 1.2's layouts and passes on
release 1.3's. The three tops of release 1.3 are not yet signed
off (Run Record: Release 1.3's Base Layers).
