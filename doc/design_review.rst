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
from a second review of the revised plan.

2. Findings
===========

The findings, their fixes and the tests or runs that cover them are listed
in the following table. The status is "test planned" when a testbench run
is to cover the fix and "run pending" when a flow or sign-off run is to
show it.

+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| ID  | Failing case                           | Severity | Fix or reason                            | Covered by                   | Status       |
+=====+========================================+==========+==========================================+==============================+==============+
| R1  | Carrier 2 runs 20 words behind carrier | high     | Packets are queued with the index of the | Top testbench: modulation    | test planned |
|     | 1. A modulation packet ahead of word   |          | next sample word and handed to the       | change, preload and freeze   |              |
|     | 100 of carrier 1 took effect on        |          | partition when that word is released.    | at 56 words of skew,         |              |
|     | arrival, so words 80 to 99 were sliced |          | Modulation, freeze and step travel down  | compared word by word with   |              |
|     | with the new constellation. One        |          | the pipeline with the word               | the model, and two packets   |              |
|     | modulation register fed both slicers,  |          | (Specification, sections 4.2 and 6.4).   | on one word.                 |              |
|     | so the word at the switch was sliced   |          |                                          |                              |              |
|     | two ways.                              |          |                                          |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R2  | At 10 GBd on the 1.4 GHz clock about   | medium   | The decision history advances on valid   | Partition testbench: random  | test planned |
|     | one cycle in nine has no word. A       |          | words only. The next-word slot waits one | one-cycle and longer gaps    |              |
|     | history that shifted in zeros on those |          | extra cycle, so a one-cycle gap keeps    | against the model, with      |              |
|     | cycles cancelled the symbols on both   |          | the successor, and the latency becomes   | ``latency_cycles`` over the  |              |
|     | sides of every gap, about 8% of all    |          | 12 cycles (Specification, sections 6.1   | run.                         |              |
|     | symbols, against zeros.                |          | and 6.3).                                |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R3  | A reset while the equalizers keep      | high     | Alignment packets sent on all four       | Top testbench: reset in      | test planned |
|     | sending restarts each carrier's word   |          | carriers before one symbol set the word  | mid-traffic at several       |              |
|     | count at the first word it sees, which |          | count. After reset or an overflow, words | skews, an overflow with      |              |
|     | is a different symbol on each carrier, |          | are dropped until alignment, and         | recovery, and a word in the  |              |
|     | so the carriers stay misaligned.       |          | ``fecN_valid`` stays low until all four  | first cycle after reset.     |              |
|     |                                        |          | carriers are aligned (Specification,     |                              |              |
|     |                                        |          | section 5.2).                            |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R4  | The configuration registers sit behind | medium   | Reset is ORed into the enable of every   | Four-state simulation in     | test planned |
|     | a clock gate enabled by                |          | clock gate over registers with a reset   | which no control output and  |              |
|     | ``config_valid``, which is low in      |          | value (Specification, section 9).        | no configuration register is |              |
|     | reset, so the synchronous reset never  |          |                                          | unknown after reset.         |              |
|     | reaches them and they keep their old   |          |                                          |                              |              |
|     | values.                                |          |                                          |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R5  | A flow SDC that holds ``test_mode``    | medium   | Each level's flow SDC has both clocks    | Sign-off timing in ``shift`` | run pending  |
|     | and ``scan_en`` at 0 hides every scan  |          | live through the clock multiplexer as    | at both corners on the first |              |
|     | path. Shift hold at the fast corner    |          | exclusive groups and leaves the test     | routed layout.               |              |
|     | then appears only at sign-off, after   |          | controls free. The ``func`` and          |                              |              |
|     | utilization was counted.               |          | ``shift`` SDCs with case analysis serve  |                              |              |
|     |                                        |          | sign-off only, and utilization counts    |                              |              |
|     |                                        |          | the shift hold buffers.                  |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R6  | ``rst_n`` was described with           | low      | Assertion and release are both           | Top testbench: resets of 2   | test planned |
|     | asynchronous assertion, but every flop |          | synchronized. The cycles to each effect, | cycles alone and in traffic, |              |
|     | resets synchronously behind the        |          | the minimum length of 2 cycles and the   | and of one cycle.            |              |
|     | synchronizer, so a short low pulse     |          | outcome of a one-cycle pulse are stated  |                              |              |
|     | between edges is lost.                 |          | (Specification, section 8).              |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R7  | A partition sized from synthesized     | high     | The outline is sized from the routed     | Routed utilization near 61%  | run pending  |
|     | cell area at 66% leaves out scan       |          | estimate, near 21,600 um2 (about 116 by  | for the base revision and at |              |
|     | flops, clock gates, the tree, repair   |          | 186 um), and confirmed on the trial      | most 66% for the 64QAM       |              |
|     | buffers and taps, about a fifth more.  |          | layout after scan, tree and repair       | revision, from the floorplan |              |
|     | The 64QAM revision then lands near 78% |          | before it is frozen.                     | check.                       |              |
|     | and cannot close in the frozen         |          |                                          |                              |              |
|     | outline.                               |          |                                          |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R8  | A 30 um band of top logic along the    | medium   | Every gap is a channel of at most 10 um, | Floorplan check in CI        | run pending  |
|     | south edge breaks the 10 um channel    |          | and the top's logic and 16 macros sit in | (channel widths, macro       |              |
|     | limit and the 2.5:1 die.               |          | the channels of a die near 514 by 206    | legality and orientation)    |              |
|     |                                        |          | um. Macro orientation is chosen on the   | and router access to every   |              |
|     |                                        |          | trial floorplan.                         | macro pin.                   |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R9  | With the top grid fed at a few bump    | medium   | The top's supply pins are its M9 straps  | The ``ir`` check at both     | run pending  |
|     | points, the drop beside the south      |          | over their full length, M7 straps cross  | levels and the project's own |              |
|     | macros (4 mW each in 234 um2) was      |          | the partitions' M6 pins, and the grid is | sum of both drops against    |              |
|     | above 2%. M6 and M8 both run           |          | sized for the 64QAM revision's power.    | 3%.                          |              |
|     | horizontally, so the top's straps      |          |                                          |                              |              |
|     | never crossed the partitions' supply   |          |                                          |                              |              |
|     | pins.                                  |          |                                          |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R10 | The partitions' clock insertion delay  | high     | The top's tree reaches each partition's  | Flat timing across both      | run pending  |
|     | adds to the top's, so ``result_*`` to  |          | ``clk`` pin early by the partition's     | levels and the port skew     |              |
|     | ``fecN_*`` loses it from the 357 ps    |          | insertion delay, so the partition's port | figure at each level.        |              |
|     | output budget and the exchange sees it |          | registers lie within 30 ps of the top's  |                              |              |
|     | as skew.                               |          | mean arrival.                            |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R11 | The port register skew bar was taken   | low      | The tree is built to 30 ps and 35.7 ps   | Port skew figure at each     | run pending  |
|     | as 36 ps. It is 5% of the period, 35.7 |          | is kept as the bar.                      | level.                       |              |
|     | ps.                                    |          |                                          |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R12 | Sign-data LMS turns the zero decisions | low      | A correlation term is skipped when its   | Edge-carrier runs at both    | test planned |
|     | of a missing neighbour into a constant |          | decision is not valid (Specification,    | levels, in which the         |              |
|     | sign, so the edge carriers'            |          | sections 6.3 and 7.4).                   | missing-side taps keep their |              |
|     | missing-side taps drift. Terms beside  |          |                                          | preload values.              |              |
|     | a gap drift the same way.              |          |                                          |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R13 | The cell estimates (68,000 per         | low      | No change. Synthesis settings alone move | Cell count of each level at  | run pending  |
|     | partition and 28,000 at the top) were  |          | the count by about half, so each ceiling | first synthesis and after    |              |
|     | asked for as ceilings in the limits.   |          | is twice its level's estimate (136,000   | the sizing parameter is set, |              |
|     |                                        |          | and 56,000). The sizing parameter brings | recorded with the runs.      |              |
|     |                                        |          | the count near the estimate, and         |                              |              |
|     |                                        |          | sign-off fits about 110,000 cells in one |                              |              |
|     |                                        |          | level.                                   |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| R14 | The sign-off testbench cannot reach    | medium   | The latency goal is locked at the        | ``latency_cycles`` from      | test planned |
|     | inside the design, and the top adds    |          | partition, whose testbench measures it   | every partition testbench    |              |
|     | its input stages to the partition's 12 |          | at its own ports with the exchange       | run, and the top testbench's |              |
|     | cycles, so a latency figure taken at   |          | timing of the specification. The top     | latency check.               |              |
|     | the top's ports reads above 13 for a   |          | testbench checks that port-to-port       |                              |              |
|     | correct design.                        |          | latency is exactly 16 cycles plus        |                              |              |
|     |                                        |          | release holds (Specification, sections   |                              |              |
|     |                                        |          | 5.4, 6.1 and 6.2).                       |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| S1  | After a gap, an LMS that takes the     | high     | The whole FIR decision window of each    | Partition testbench gap run, | test planned |
|     | decisions for a word's error from a    |          | word, with its valid bits, travels with  | compared word by word with   |              |
|     | delayed copy of the history, advancing |          | the word to the LMS (Specification,      | the model.                   |              |
|     | on valid words only, pairs that error  |          | sections 6.3 and 7.4).                   |                              |              |
|     | with another word's decisions.         |          |                                          |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| S2  | A reset or overflow that ends after an | high     | Alignment events are numbered. Release   | Top testbench                | test planned |
|     | alignment packet has passed some       |          | starts only when all four carriers are   | alignment-event run.         |              |
|     | carriers but not others lets the       |          | armed with the same number, events must  |                              |              |
|     | carriers align to different events, or |          | repeat at least every 4096 words, and    |                              |              |
|     | never align again.                     |          | repeats are ignored once running         |                              |              |
|     |                                        |          | (Specification, section 5.2).            |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| S3  | Configuration packets tagged to words  | medium   | Packets received before alignment or     | Top testbench runs with      | test planned |
|     | that are dropped before alignment or   |          | still queued at an overflow are kept and | packets before alignment and |              |
|     | at an overflow are lost, applied late, |          | applied in arrival order before the      | pending at an overflow.      |              |
|     | or block the queue.                    |          | first word released after the next       |                              |              |
|     |                                        |          | alignment (Specification, sections 4.2   |                              |              |
|     |                                        |          | and 5.3).                                |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| S4  | A tap preload written on arrival       | medium   | The preload travels down the pipeline to | Partition testbench          | test planned |
|     | changes the FIR of words already in    |          | the stage where its word reads the taps, | freeze-then-preload run, in  |              |
|     | the pipeline, and LMS updates from     |          | and updates of that tap group from words | which the frozen taps must   |              |
|     | older words then alter the preloaded   |          | of the 10 cycles before it are discarded | equal the preload exactly.   |              |
|     | taps.                                  |          | (Specification, sections 6.4 and 7.5).   |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| S5  | A packet sent while all four carriers  | medium   | A packet never replaces a sample word.   | Top testbench full-rate      | test planned |
|     | deliver a word every cycle has no      |          | It takes a cycle of its own, and its     | packet run.                  |              |
|     | defined effect on the word count.      |          | carrier's lag counts in the skew limit   |                              |              |
|     |                                        |          | (Specification, sections 4.2 and 5.3).   |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
| S6  | The top's IR-drop check has no figure  | low      | No change. Sign-off counts each hardened | The top's ``ir`` check once  | run pending  |
|     | for the partitions' current.           |          | block at the top with the power of the   | both levels are signed off,  |              |
|     |                                        |          | block's own sign-off run, SRAMs          | and the project's own sum of |              |
|     |                                        |          | included, so the partitions' current is  | both levels' drops against   |              |
|     |                                        |          | drawn at their supply pins. The locked   | 3%.                          |              |
|     |                                        |          | limits need no extra entry.              |                              |              |
+-----+----------------------------------------+----------+------------------------------------------+------------------------------+--------------+
