=====================
Design review record
=====================

1 Scope
=======

The block plan was reviewed against the requirements before design work began,
and a second set of cases was raised later against the same plan. Each reviewer
worked concrete cases through the plan and reported only faults that could be
shown. The plan was then fixed without easing any requirement. Later changes to
the architecture are reviewed the same way and added here.

2 Findings
==========

The table below lists every finding, the fix, and the test or run that covers
it. Tests are named by their testbench run (``+test=NAME``), and runs by their
record in ``runs/``. The state is "covered" when the named test or run exists
and passes, "open" when it exists and fails, and "planned" when it is not yet
built. The states below were read from run 09, on the RTL of commit 61220ab.
The one change since (commit 57283f8, the packer's constant and copied bits)
touches no finding's logic, and the bench group on it passed the same runs.
Run 09's sign-off passed the bench group, in which
every testbench run passes, with a decision loop of 7 cycles and a PHY read
latency of 5 cycles. It passed the ir group too, at 1.30% drop on VDD and
1.20% on VSS against 3%. The floorplan check passed among its own checks.
The states hold in run 16 (release 1.0, commit 8e5083c, on the RTL of
57283f8): its sign-off of revision A passed the bench group with the same
7 and 5 cycles and the ir group at 1.31% and 1.20%, and the floorplan
check passed among its own checks (runs/16_one_signoff.rst).

.. table:: Findings of the plan reviews

   ====  ========  ===============================================================  ================================================================  ================================  =========
   ID    Severity  Failing case                                                     Fix                                                               Test or run                       State
   ====  ========  ===============================================================  ================================================================  ================================  =========
   R1    serious   A registered dl_ready lets one more descriptor in after a bank   Eight-entry descriptor FIFO behind the pin register, dl_ready     bank_conflict                     covered
                   write is lost to a decision read, and it is overwritten.         from its free space.
   R2    serious   The head slot lived in the queue-state word, so the two SRAM     Counts and head slots in flops beside the pick, both SRAM reads   workload (decision_loop_cycles),  covered
                   reads were serial and the loop took all eight cycles.            in parallel. The loop takes seven cycles.                         RTL assertion on every decision
   R3    serious   The pipeline's queue-state write-back raced a later read, and    Decisions only read the queue-state SRAM. The PI sweep is its     sweep, RTL assertion on           covered
                   a late sweep write restored a stale head and count.              one writer, and counts and heads are flops.                       the writers
   R4    serious   A frame split across codewords lost its tail when the next       One frame context per channel and profile. A split frame resumes  split                             covered
                   codeword changed profile.                                        in the channel's next codeword of its profile.
   R5    serious   A payload return in flight across a core reset was taken as      Returns are bounded to 128 cycles, no request leaves before       core_reset                        covered
                   data for a new request.                                          enable, and a return with none outstanding is discarded and
                                                                                    counted.
   R6    serious   A core reset lost link credits and buffers, so queues stopped.   Pop only when a frame is in a ring or dropped, and resync after   core_reset                        covered
                                                                                    a core reset so that the queue manager resends unpopped ones.
   R7    serious   Queue state was not cleared by a core reset.                     A 256-cycle clear pass with every port closed until it ends.      core_reset                        covered
   R8    serious   A ring's write buffer overflowed when the PHY read that ring     The write buffer holds a whole burst, a burst is admitted only    one_ring                          covered
                   every cycle.                                                     when it fits, and the PHY reads one ring at most every other
                                                                                    cycle.
   R9    serious   300 by 150 um gave 46.8% utilisation, not 52%.                   Outline derived from the first synthesis, twice as wide as tall.  CI floorplan check                covered
   R10   minor     A zero seed locks the LFSR, so every frame is marked.            Non-zero reset value, and a write of zero is refused.             registers                         covered
   R11   minor     The kit's SRAM model ORs new data into the old word.             The project's SRAM model replaces the word.                       every run (words rewritten)       covered
   R12   minor     Only the east ring of each band faces the east strip.            Read mux registered beside each ring pair.                        workload (phy_read_cycles)        covered
   R13   minor     Without M7 the grid met M8 only where M9 crossed M6.             Sparse M7 straps.                                                 static IR drop in sign-off        covered
   R14   minor     The clock and reset pins fell on a macro at mid south edge.      Pins in the channel between the descriptor and ring pairs.        CI floorplan check                covered
   S1    serious   A split frame whose profile has no other backlog is stranded,    An unfinished frame context counts as backlog of its class.       split                             covered
                   and a low-latency remainder loses its precedence.
   S2    serious   The pop of a dropped frame overtakes the earlier frame's pop,    A drop travels the packer's in-order path as an entry without     drop_order                        covered
                   so the queue manager frees a buffer still being fetched.         payload, and pops of a queue leave in pick order.
   S3    serious   After a core reset traffic restarts with reset-value bindings    CTRL.ENABLE, cleared by the core reset, holds back resync and     core_reset                        covered
                   before software can restore the configuration.                   dl_ready until software has restored the configuration.
   S4    serious   A third descriptor for a full queue blocks the FIFO head, and    At most two unpopped descriptors per queue, and one beyond that   credit                            covered
                   with it every channel.                                           is discarded and counted.
   S5    minor     One LFSR shift per decision makes drops and marks come in runs.  Sixteen shifts a decision, so successive values share no bits.    marking                           covered
   S6    serious   A descriptor held on the link across a core reset is taken       Resync cancels any waiting transfer, and dl_ready rises no        core_reset                        covered
                   out of order or twice.                                           earlier than the fourth cycle after resync.
   ====  ========  ===============================================================  ================================================================  ================================  =========
