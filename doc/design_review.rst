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
from a second review of the revised plan. R15 was found while the plan was
implemented, on the first placement of the top.

2. Findings
===========

The findings, their fixes and the tests or runs that cover them are listed
in the following table. The status is "covered" when the covering runs
exist and pass, "test planned" when a testbench run or script is still to
be written, "run pending" when a flow or sign-off run is still to show the
fix, and "open" when the sign-off pending list holds a known miss of the
covering run.

+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| ID  | Failing case                             | Severity | Fix or reason                              | Covered by                     | Status       |
+=====+==========================================+==========+============================================+================================+==============+
| R1  | Carrier 2 runs 20 words behind carrier   | high     | Packets are queued with the index of the   | Top testbench ``skew`` run (56 | covered      |
|     | 1. A modulation packet ahead of word 100 |          | next sample word and handed to the         | words, modulation change,      |              |
|     | of carrier 1 took effect on arrival, so  |          | partition as the deskew is about to        | preload and freeze) and        |              |
|     | words 80 to 99 were sliced with the new  |          | release that word. Modulation, freeze and  | ``packets`` run (two and three |              |
|     | constellation. One modulation register   |          | step travel down the pipeline with the     | packets in a row), checked     |              |
|     | fed both slicers, so the word at the     |          | word (Specification, sections 4.2 and      | word by word against the       |              |
|     | switch was sliced two ways.              |          | 6.4).                                      | model.                         |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R2  | At 10 GBd on the 1.4 GHz clock about one | medium   | The decision history advances on valid     | Partition testbench ``gaps``   | covered      |
|     | cycle in nine has no word. A history     |          | words only. The next-word slot waits one   | run against the model, with    |              |
|     | that shifted in zeros on those cycles    |          | extra cycle, so a one-cycle gap keeps the  | ``latency_cycles`` over every  |              |
|     | cancelled the symbols on both sides of   |          | successor, and the latency becomes 12      | run.                           |              |
|     | every gap, about 8% of all symbols,      |          | cycles (Specification, sections 6.1 and    |                                |              |
|     | against zeros.                           |          | 6.3).                                      |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R3  | A reset while the equalizers keep        | high     | Alignment packets sent on all four         | Top testbench ``reset``,       | covered      |
|     | sending restarts each carrier's word     |          | carriers before one symbol set the word    | ``events`` and ``overflow``    |              |
|     | count at the first word it sees, which   |          | count. After reset or an overflow, words   | runs: resets in mid-traffic,   |              |
|     | is a different symbol on each carrier,   |          | are dropped until alignment, and           | overflows with recovery, and   |              |
|     | so the carriers stay misaligned.         |          | ``fecN_valid`` stays low until all four    | traffic in the first cycle     |              |
|     |                                          |          | carriers are aligned (Specification,       | after reset.                   |              |
|     |                                          |          | section 5.2).                              |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R4  | The configuration registers sit behind a | medium   | Reset is ORed into the enable of every     | Four-state simulation in which | test planned |
|     | clock gate enabled by ``config_valid``,  |          | clock gate over registers with a reset     | no control output and no       |              |
|     | which is low in reset, so the            |          | value (Specification, section 9).          | configuration register is      |              |
|     | synchronous reset never reaches them and |          |                                            | unknown after reset.           |              |
|     | they keep their old values.              |          |                                            |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R5  | A flow SDC that holds ``test_mode`` and  | medium   | Each level's flow SDC has both clocks live | Sign-off timing in ``shift``   | open         |
|     | ``scan_en`` at 0 hides every scan path.  |          | through the clock multiplexer as exclusive | at both corners on the routed  |              |
|     | Shift hold at the fast corner then       |          | groups and leaves the test controls free.  | layout of each level.          |              |
|     | appears only at sign-off, after          |          | The ``func`` and ``shift`` SDCs with case  |                                |              |
|     | utilization was counted.                 |          | analysis serve sign-off only, and          |                                |              |
|     |                                          |          | utilization counts the shift hold buffers. |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R6  | ``rst_n`` was described with             | low      | Assertion and release are both             | Top testbench ``reset`` run:   | covered      |
|     | asynchronous assertion, but every flop   |          | synchronized. The cycles to each effect,   | resets of 1, 2 and 5 cycles,   |              |
|     | resets synchronously behind the          |          | the minimum length of 2 cycles and the     | alone and in traffic, and      |              |
|     | synchronizer, so a short low pulse       |          | outcome of a one-cycle pulse are stated    | ``random_start`` run.          |              |
|     | between edges is lost.                   |          | (Specification, section 8).                |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R7  | A partition sized from synthesized cell  | high     | The outline is sized from the routed       | Routed utilization near 61%    | run pending  |
|     | area at 66% leaves out scan flops, clock |          | estimate, near 21,600 um2 (about 116 by    | for the base revision and at   |              |
|     | gates, the tree, repair buffers and      |          | 186 um), and confirmed on the trial layout | most 66% for the 64QAM         |              |
|     | taps, about a fifth more. The 64QAM      |          | after scan, tree and repair before it is   | revision, from the floorplan   |              |
|     | revision then lands near 78% and cannot  |          | frozen.                                    | check.                         |              |
|     | close in the frozen outline.             |          |                                            |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R8  | A 30 um band of top logic along the      | medium   | Every gap is a channel of at most 10 um,   | Floorplan check in CI (channel | run pending  |
|     | south edge breaks the 10 um channel      |          | and the top's logic and 16 macros sit in   | widths, macro legality and     |              |
|     | limit and the 2.5:1 die.                 |          | the channels of a die near 514 by 206 um.  | orientation) and router access |              |
|     |                                          |          | Macro orientation is chosen on the trial   | to every macro pin.            |              |
|     |                                          |          | floorplan.                                 |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R9  | With the top grid fed at a few bump      | medium   | The top's supply pins are its M9 straps    | The ``ir`` check at both       | run pending  |
|     | points, the drop beside the south macros |          | over their full length, M7 straps cross    | levels and the project's own   |              |
|     | (4 mW each in 234 um2) was above 2%. M6  |          | the partitions' M6 pins, and the grid is   | sum of both drops against 3%.  |              |
|     | and M8 both run horizontally, so the     |          | sized for the 64QAM revision's power.      |                                |              |
|     | top's straps never crossed the           |          |                                            |                                |              |
|     | partitions' supply pins.                 |          |                                            |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R10 | The partitions' clock insertion delay    | high     | The top's tree reaches each partition's    | Flat timing across both levels | run pending  |
|     | adds to the top's, so ``result_*`` to    |          | ``clk`` pin early by the partition's       | and the port skew figure at    |              |
|     | ``fecN_*`` loses it from the 357 ps      |          | insertion delay, so the partition's port   | each level.                    |              |
|     | output budget and the exchange sees it   |          | registers lie within 30 ps of the top's    |                                |              |
|     | as skew.                                 |          | mean arrival.                              |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R11 | The port register skew bar was taken as  | low      | The tree is built to 30 ps and 35.7 ps is  | Port skew figure at each       | run pending  |
|     | 36 ps. It is 5% of the period, 35.7 ps.  |          | kept as the bar.                           | level.                         |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R12 | Sign-data LMS turns the zero decisions   | low      | A correlation term is skipped when its     | Partition testbench ``edge``   | covered      |
|     | of a missing neighbour into a constant   |          | decision is not valid (Specification,      | runs, west and east, in which  |              |
|     | sign, so the edge carriers' missing-side |          | sections 6.3 and 7.4).                     | the missing-side taps keep     |              |
|     | taps drift. Terms beside a gap drift the |          |                                            | their preload values.          |              |
|     | same way.                                |          |                                            |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R13 | The cell estimates (68,000 per partition | low      | No change. Synthesis settings alone move   | Cell count of each level at    | covered      |
|     | and 28,000 at the top) were asked for as |          | the count by about half, so each ceiling   | first synthesis and after the  |              |
|     | ceilings in the limits.                  |          | is twice its level's estimate (136,000 and | sizing parameter is set,       |              |
|     |                                          |          | 56,000). The sizing parameter brings the   | recorded with the runs.        |              |
|     |                                          |          | count near the estimate, and sign-off fits |                                |              |
|     |                                          |          | about 110,000 cells in one level.          |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R14 | The sign-off testbench cannot reach      | medium   | The latency goal is locked at the          | ``latency_cycles`` from every  | covered      |
|     | inside the design, and the top adds its  |          | partition, whose testbench measures it at  | partition testbench run, and   |              |
|     | input stages to the partition's 12       |          | its own ports with the exchange timing of  | the top testbench's latency    |              |
|     | cycles, so a latency figure taken at the |          | the specification. The top testbench       | assertion in every run.        |              |
|     | top's ports reads above 13 for a correct |          | checks that port-to-port latency is 17     |                                |              |
|     | design.                                  |          | cycles, and more only where the release of |                                |              |
|     |                                          |          | the word before delayed it (Specification, |                                |              |
|     |                                          |          | sections 5.4, 6.1 and 6.2).                |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| R15 | The release decision of the first top    | high     | Each carrier registers its status beside   | The top testbench's latency    | open         |
|     | RTL combined the status of all four      |          | it, and four identical release copies      | assertion in every run, and    |              |
|     | carriers across the die in one cycle.    |          | register it again, so every status crosses | setup timing of the top's      |              |
|     | The top's placement missed setup by 324  |          | the die in a cycle of its own. The top's   | placement.                     |              |
|     | ps, and every failing path lay on that   |          | input latency becomes 5 cycles, and        |                                |              |
|     | decision.                                |          | release holds are replaced by one packet   |                                |              |
|     |                                          |          | per word (Specification, sections 4.2, 5.1 |                                |              |
|     |                                          |          | and 5.4).                                  |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| S1  | After a gap, an LMS that takes the       | high     | The whole FIR decision window of each      | Partition testbench ``gaps``   | covered      |
|     | decisions for a word's error from a      |          | word, with its valid bits, travels with    | run and ``random`` run with    |              |
|     | delayed copy of the history, advancing   |          | the word to the LMS (Specification,        | dropped neighbour words,       |              |
|     | on valid words only, pairs that error    |          | sections 6.3 and 7.4).                     | compared word by word with the |              |
|     | with another word's decisions.           |          |                                            | model.                         |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| S2  | A reset or overflow that ends after an   | high     | Alignment events are numbered. Release     | Top testbench ``events`` run:  | covered      |
|     | alignment packet has passed some         |          | starts only when all four carriers are     | events 64 words apart, a reset |              |
|     | carriers but not others lets the         |          | armed with the same number, events repeat  | between them, repeated and     |              |
|     | carriers align to different events, or   |          | at least every 4096 words and at least 64  | partial events.                |              |
|     | never align again.                       |          | words apart, and repeats are ignored once  |                                |              |
|     |                                          |          | running (Specification, section 5.2).      |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| S3  | Configuration packets tagged to words    | medium   | Packets received before alignment, or      | Top testbench ``packets``,     | covered      |
|     | that are dropped before alignment or at  |          | still queued when the carrier is armed or  | ``events`` and ``overflow``    |              |
|     | an overflow are lost, applied late, or   |          | an overflow takes effect, become early     | runs, with packets before      |              |
|     | block the queue.                         |          | packets. They are handed over while        | alignment, at a new arm and    |              |
|     |                                          |          | release is stopped, and release waits for  | pending at two overflows.      |              |
|     |                                          |          | them (Specification, sections 4.2, 5.2 and |                                |              |
|     |                                          |          | 5.3).                                      |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| S4  | A tap preload written on arrival changes | medium   | The preload travels down the pipeline to   | Partition testbench            | covered      |
|     | the FIR of words already in the          |          | the stage where its word reads the taps,   | ``preload`` run, in which      |              |
|     | pipeline, and LMS updates from older     |          | and updates of that tap group from words   | frozen taps must equal the     |              |
|     | words then alter the preloaded taps.     |          | of the 10 cycles before it are discarded   | preload exactly.               |              |
|     |                                          |          | (Specification, sections 6.4 and 7.5).     |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| S5  | A packet sent while all four carriers    | medium   | A packet never replaces a sample word. It  | Top testbench ``packets`` run, | covered      |
|     | deliver a word every cycle has no        |          | takes a cycle of its own, and its          | with a packet every 9 cycles   |              |
|     | defined effect on the word count.        |          | carrier's lag counts in the skew limit     | on carrier 1 at full rate, and |              |
|     |                                          |          | (Specification, sections 4.2 and 5.3).     | ``workload`` run.              |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+
| S6  | The top's IR-drop check has no figure    | low      | No change. Sign-off counts each hardened   | The top's ``ir`` check once    | run pending  |
|     | for the partitions' current.             |          | block at the top with the power of the     | both levels are signed off,    |              |
|     |                                          |          | block's own sign-off run, SRAMs included,  | and the project's own sum of   |              |
|     |                                          |          | so the partitions' current is drawn at     | both levels' drops against 3%. |              |
|     |                                          |          | their supply pins. The locked limits need  |                                |              |
|     |                                          |          | no extra entry.                            |                                |              |
+-----+------------------------------------------+----------+--------------------------------------------+--------------------------------+--------------+


3. Evidence
===========

The function checks of sign-off were run on both levels at commit
``6927954``, each with ``signoff run CONFIG --only design,bench``. The
partition's sources and testbench are the same as at ``dd4dff8``, where
its run was made. The results are listed in the following table.

================  ======  ==========================================  ============================
Level             Check   Result                                      Figure
================  ======  ==========================================  ============================
``icic_carrier``  design  pass, 14 of 14 items
``icic_carrier``  bench   pass, 10 runs, each ending in BENCH PASS    12 cycles latency in every
                                                                      run
``icic_top``      design  fail, 13 of 14 items
``icic_top``      bench   pass, 9 runs, each ending in BENCH PASS     8.000 symbols per cycle
================  ======  ==========================================  ============================

The top's design check fails because the top's design file names a flow
include, ``flow/top/config.mk``, that does not exist. The top's flow
include is ``flow/top/top.mk``. The failure does not touch the testbench,
which built and ran in full.

The top testbench checked the port-to-port latency of every result word.
The largest latency was 17 cycles in eight runs, and 18 in the ``events``
run, where release starts with words already waiting. The ``overflow`` run
went through four overflows.

The statuses of the layout findings rest on the sign-off pending list and
the floorplan datasheets, not on runs made for this table. The pending list
holds a partition hold miss of 1.4 ps after the first route, which keeps R5
open, and the top's setup miss on the release decision at placement, which
keeps R15 open until the pipelined release is placed. The partition routed
at 55.2% utilization (Inter-Carrier Interference Canceller: Partition
Floorplan, section 8), but the 64QAM revision has not been laid out, so R7
is still pending. R13 rests on the cell counts of Synthesis: First Cell
Counts, section 1, which were taken before the release at the top was
pipelined. The top has not been routed, and no four-state simulation
script exists yet.
