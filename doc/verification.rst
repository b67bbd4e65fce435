Verification
============

Reference model
---------------

The reference model in ``model/`` is written from the Huntly-MLSE specification and the Huntly-MLSE
interface alone, without reading the RTL, so that the testbench catches the RTL's mistakes instead of
sharing them. It is bit-exact and cycle-exact at the pins of ``mlse_top`` and needs Python 3.11 with
numpy.

``mlse_model.py`` holds the datapath, the energy unit and the pins. Each transition metric is formed as
A(x) + K(x') + X(x, x') from the packed 960-bit bank, with the symmetric terms expanded as the tile
wires them, and then saturated. Path metrics are unbounded Python integers, because the specification
defines the decisions as those of such a decoder. The same decoder can keep its path metrics modulo
2^W and compare them as loop 2 does (least branch of each predecessor, then the sign of a modulo
difference), and the tests run it at 14 and at 12 bits. The pin model has a window tracker per lane,
the configuration decoder, the commit and swap control and the reset rules, and gives every output pin
in every cycle.

``channel.py`` makes the test data, y = H0 x + H1 x' + noise rounded and saturated to signed 8 bits,
with x' the previous pair of the same window. Pair 0 of a window sees the previous pair 0000, which is
the decoder's window start state. ``stimulus.py`` places pairs and packets on the pins.

Model tests
-----------

The tests use unittest, since pytest is not installed, and take about 16 s::

    python3 -m unittest discover -s model/tests -t .

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - file
     - what the model is held to
     - design review
   * - test_datapath
     - The split against exact complex distances for 26 banks, 3 samples each and all 256 (x, x')
       pairs, and the specification's worked example. E0, E1 and X from the expanded bank against
       direct computation for every pair. The ranges of the width table, with extreme banks and
       samples. The largest energies over every corner of the coefficient box, which show that only
       e0[0] and e1[0] can set bit 19. Bank field positions and beats.
     - R2
   * - test_decoder
     - Decisions equal to those of a separate plain decoder (whole paths, exact distances, one
       minimum over 16 candidates) on noiseless, high-SNR and corner banks, and equal to the sent
       pairs on noiseless data. 14-bit modulo metrics equal to unbounded ones at every step. 12-bit
       modulo metrics wrong on noiseless data (555 of 672 decisions) and on the directed case of a
       saturated branch against an exact match. Ties, best state, window start state, survivor depth
       and the decision steps.
     - R1, R11
   * - test_pins
     - The worked examples of the interface's Commit and swap section, with READs of the status word
       and the active bank and COMMITs in d - 2 and d - 1. Decisions 11 cycles after pair i + 32
       (75 cycles at full rate) with and without gaps. Abandonment after 256 empty cycles, window
       start rules, response statuses and their order, a write after a commit. Reset with responses
       and decisions due in a to a + 3, of which a + 3 is lost, and with a DONE due in a + 1 or
       a + 2 (sent), in a + 3 (lost) and pushed from a + 2 to a + 3 by a packet response (lost).
       A scan shift in mid-traffic with a commit in progress, after which no output is defined until
       three cycles into the next reset, and the outputs from there equal those of a plain reset.
       The interface's delays are written out in the test rather than taken from the model.
     - R4, R5, R9, A1, A2
   * - test_vectors
     - Field positions of the vector files, a generated file replayed through the model, the
       freshness check, and every decision of the committed post_cursor run against the plain decoder.
       The layouts of low_snr (ties below saturation, gaps on every lane, close branch metrics) and
       pause_resume (every first period abandoned, one swap cycle for all lanes, decisions that a
       decoder without the window start state gets wrong).
     - R11
   * - test_idle_edges
     - The layout of the idle_edges run: the swap in the cycle after B271 on every lane, a commit with
       every tile clock stopped, lanes that leave idle 12 to 23 empty slots after their last pair, the
       reset of the quiet block with its ignored beats and pairs and the RESYNC response in r + 6, bank
       words of 0 after it, and the last commit's swaps as each cut period is abandoned. The committed
       files are those that tb/idle_vectors.py writes.
     - R9, R12, S3, S4

Every test was seen to fail once against a copy of the model with one rule broken on purpose (for example
ties to the highest candidate, a survivor depth of 33, DONE one cycle late, the error checks in another
order, outputs left undefined after the reset that follows a shift) or, for the file tests, with a broken
encoder, a broken freshness check or one decision bit flipped in a copy of the vectors. At 12 lanes the
file tests were seen to fail again with two fields swapped or one widened in the encoder and with a
decision flipped in the vectors, the pin tests with a block of 11 lanes, and the generator on a lane
count of 14. The layout tests of low_snr and pause_resume were seen to fail with samples up to 40 on the
zero bank, with the workload's bank in place of the unit and small taps, with H1 turned by a quarter on
the Y polarization of the differential channel and with random in-phase bits in its periods. The energy
corner test failed with a corner value of 128. test_idle_edges was seen to fail against copies of its
generator with resume gaps of 4 to 15 slots, the reset 6 cycles after the last pairs, the idle commit 10
cycles after them, the second period one cycle late, reads of words 1 to 8 after the reset, and ignored
beats in r - 3, r - 2 and r + 1. A commit armed after every lane was idle stopped the generator itself,
which holds the same rule. The pin tests were seen to fail against copies of the model that settle DONE
two cycles ahead in every cycle (the READ and the COMMIT in d - 2), that settle it only one cycle ahead
in the cycle in which rst_n falls (the DONE in a + 2), or that drop outputs from a + 2, and against a
decision delay of 10, a DONE delay of 6 and a reset output delay of 2. Those copies are not kept.

Vector runs
-----------

``model/make_vectors.py`` writes NAME.stim and NAME.expect into ``tests/cases/`` for every run. The
seeds are fixed, so the files are reproducible, and the generation takes about 11 s. Every file is
regenerated with::

    python3 model/make_vectors.py

With ``--check`` the generator compares instead of writing and exits with 1 when a file differs or
is missing, which catches a model change that was not followed by new vectors.

The run idle_edges has a generator of its own, ``tb/idle_vectors.py``, which lays the run out with the
same model and helpers and writes files of the same format in about 2 s. ``make idle-vectors`` writes
them, and ``make idle-vectors-check`` compares them as ``--check`` does. ``make idle-vectors-check-bad``
changes one decision bit in a copy of the files, and the check must call the copy stale.
``make bench-idle-edges`` builds the testbench with Verilator and runs idle_edges alone.

The vectors are made for 12 lanes, the model's ``TILES``. Every field is written as whole hex digits,
so the lane count must be a multiple of 4. A file begins with comment lines, the first of which says
that it is generated and the third gives the lane count and the field widths. Then there is one hex word
per line for every cycle from cycle 0, with the fields MSB first:

============ =========================================================================== ======= ======
file         fields (bits)                                                               bits    digits
============ =========================================================================== ======= ======
.stim        rst_n (4), sample_valid (12), sample_window_start (12), sample_data (384),  480     120
             config flags (4: bit 1 config_valid, bit 0 config_last), config_data (64)
.expect      check (4), decision_valid (12), decision_data (48), response flags (4: bit  132     33
             1 response_valid, bit 0 response_last), response_data (64)
============ =========================================================================== ======= ======

The testbench has its own ``TILES`` localparam (12) and derives every field from it. It stops on a line
with any other number of digits, so files of another lane count never run. It cannot see the ``TILES``
of ``mlse_top``, and Verilator only warns when the port widths differ, so the bench, the model and the
RTL must change their lane count together.

The stimulus ends with one further line whose rst_n field is F. It marks the end and is not applied. An
rst_n field of 2 marks a scan shift cycle. There the testbench keeps ``rst_n`` high, sets ``scan_enable``
and ``test_mode`` to 1, gives every ``scan_in`` bit a random value and runs ``clk`` at 10 ns, and the
functional inputs are those of the word. In every other cycle the scan inputs are 0. check is 0 in cycles
0 to 2, before the first reset has cleared the outputs, and from the first cycle of a shift to cycle a +
2 of the reset that follows it (rst_n low from cycle a), since the outputs carry shifted data until that
reset has cleared them. Every run holds rst_n low in cycles 0 to 4 and sends the NOP in cycle 8, the
first accepting cycle, which is answered with RESYNC in cycle 11. The testbench starts ``rst_n`` high and
lowers it 1 ps later, so that the synchronizer's asynchronous clear sees a falling edge. Gate-level
simulation starts every register and variable at random, and with ``rst_n`` already 0 at time 0 there was
no edge, the clear waited for the first clock and the decision pins were still set two cycles into reset.

.. list-table::
   :header-rows: 1
   :widths: 14 8 9 9 48 12

   * - run
     - cycles
     - decisions
     - responses
     - contents
     - design review
   * - workload
     - 1,791
     - 16,128
     - 11
     - A committed bank, then three window periods at full rate on all 12 lanes with noisy data.
       Gives the throughput (12 x 448 / 544 = 9.882 pairs per cycle), the latency and the activity
       for full-load power.
     - R8
   * - idle
     - 1,512
     - 0
     - 1
     - Every valid low and the configuration quiet for 1,500 cycles after the NOP. Activity for idle
       power.
     -
   * - reset
     - 3,037
     - 3,216
     - 67
     - Nine resets after the first. One in mid-traffic during a commit, with packets ending in
       a - 3 to a, so that responses and decisions are due in a to a + 3 and those of a + 3 are lost.
       One two cycles before a DONE, which is still sent, one three cycles before a DONE, which is
       lost, and one two cycles before a DONE that a packet response in a + 2 pushes to a + 3, where
       it is lost. After each of the first five a pair and a beat in cycle r + 2 (ignored) and in
       r + 3 (taken). Release with a WRITE cut before its data beat, with its header in r + 3, with
       its header in r + 2 and with both beats in the ignored cycles. Then two scan shifts, each from
       the cycle after the last pairs of periods on all 12 lanes, so that pairs are still in the tiles,
       and each followed at once by a reset in functional mode. The first comes after a commit and 130
       pairs a lane, shifts 400 cycles with every functional input at 0 and is followed by a reset of 4
       cycles, reads of the banks and the status word (all 0), a commit and 150 pairs a lane on the new
       bank. The second shifts 150 cycles with random functional inputs while decisions and a READ
       response are due, and is followed by a reset of 2 cycles and pairs from r + 3 on the zero bank.
     - R9, S4, A1, A2
   * - swap_lanes
     - 1,276
     - 8,557
     - 20
     - A commit armed inside a 12-cycle gap on lanes 0 to 7, lane 3 one cycle behind the others, lane 5
       stopped mid-window until its period is abandoned, and lanes 8 to 11 idle at the commit and
       started after their swap. A further commit is armed one to four cycles after the last pairs of
       lanes 8 to 11, which swap at once.
     - R4, R12, S1, S3
   * - commit_race
     - 1,277
     - 9,420
     - 35
     - A WRITE in the cycle after a COMMIT, BUSY while a commit is in progress, a NOP response that
       delays DONE, and lanes whose window boundary falls one cycle before to three cycles after the
       arming. In cycles d - 2 and d - 1 of three DONE cycles d, one pair each: READs of the status
       word, COMMITs (refused, then accepted), and READs of the active bank (old bank, then new).
     - R5, S2, S5, A1
   * - config_errors
     - 276
     - 0
     - 60
     - Every opcode, every error and the order of the checks, packets too short and too long, gaps
       between beats, reads of every address before and after a commit.
     -
   * - metric_corners
     - 1,663
     - 16,128
     - 10
     - A period on the zero bank (every candidate ties), a period on a bank that saturates most
       metrics, and a period on a bank whose samples repeat, with directed first pairs for a saturated
       branch against an exact match and for equal minima at candidates 1 and 4.
     - R1, R11
   * - wake_gaps
     - 1,390
     - 5,134
     - 6
     - A pair on lanes 0 and 11 in the first cycle after 200 idle cycles, twice. Windows with random
       gaps, gaps of 255 (kept) and 256 cycles (abandoned), misplaced window starts and ignored pairs.
     - R7, R8
   * - post_cursor
     - 1,247
     - 10,752
     - 9
     - Two periods with a strong post-cursor tap at high SNR, each on its own bank.
     - R1, R2
   * - low_snr
     - 1,872
     - 16,128
     - 9
     - A period on the zero bank with sample components of at most 24 in magnitude, where all 16
       candidates tie below saturation. Then a period with H0 = H1 = I and noise of sigma 1.5, and one
       on taps of 2 and less with noise of sigma 3, both about the size of the signal, the second with
       a quarter of the slots empty on every lane. In about one step of four two branches of one
       predecessor lie within 2 of each other (one in a thousand in the workload), so the branch and
       predecessor compares are tested near their ties.
     - R1, R11
   * - pause_resume
     - 832
     - 1,170
     - 10
     - Every lane stops in the middle of window A or B and its period is abandoned. A stray pair
       without window start on every idle lane ahead of the arming of a commit, then new periods on a
       differential channel (H1 = -H0) with the in-phase bits held at 0. There the four states tie on
       every step, so only the window start state makes state 0 the best and its decisions right.
     - S1, R11
   * - idle_edges
     - 3,168
     - 22,176
     - 36
     - A period on the differential channel whose next period follows at once and carries the swap of
       a weak bank in its A0 on every lane, so the decision for B239 depends on B271's metrics. Idle
       with every tile clock stopped, a commit and reads there, and a period on the new bank. Then the
       lanes leave idle one by one, 12 to 23 empty slots after their last pairs, across the 16-cycle
       clock hold. A reset of the quiet block, with a one-beat packet and a window start on every lane
       in r - 1, r and r + 1, the NOP in r + 3, traffic on the zero bank, reads of every bank word and a
       commit whose swaps wait for cut periods to be abandoned. Half the lanes sample YI values
       of 33 to 60, which use the top Booth digit of the projection.
     - R7, R9, R12, S3, S4

The eleven runs of the model's generator take 16,173 cycles, and idle_edges 3,168 more. The generators
lay each run out from the model's own lane trackers and commit log, and stop when a period starts
anywhere other than where it was placed or is decoded with a different bank from the one its data was
made for. pause_resume also stops when a stray pair comes before its lane is idle or a lane swaps outside
the arming cycle, and was seen to do so with the arming 20 cycles earlier and with window start on one
stray pair. idle_edges stops when a swap falls anywhere other than behind B271, at the idle arming or at
the abandonment of a cut period. Lanes that a run names by position follow ``TILES`` (the last lane, the
last four, a quarter of the lanes), and with ``TILES`` set to 16 in a copy of the model the generator gave
the earlier 16-lane files again, equal in every vector line. idle_edges has not been generated at 16
lanes.

Testbench
---------

``tb/mlse_tb.sv`` compares every output pin in every cycle with the .expect file, and keeps trackers of
its own, written from the interface, that check the same pins by rule: a decision in every cycle in which
one is due and in no other, exactly 224 decisions for every whole window, the response due for each
packet and for each completed commit, and every output 0 from three cycles into a reset. A vector file
that disagrees with the interface therefore fails the run even where the RTL matches it. A shift cycle
drops everything that is due and clears the trackers, which then take no input and judge no pin until
three cycles into the next reset. The trackers take each delay from one localparam, and the model uses
the same names and values:

===================== ====== ==========================================================================
constant              cycles from
===================== ====== ==========================================================================
DECISION_DELAY        11     pair i + 32 on the sample pins to the decision for pair i
RESPONSE_DELAY        3      the last beat of a packet to its response
ARM_DELAY             128    an accepted COMMIT to the arming of the swap
DONE_DELAY            7      the last lane's swap to the earliest cycle of DONE
RESET_OUTPUT_DELAY    3      the cycle in which rst_n falls to the first cycle whose outputs are 0
ACCEPT_DELAY          3      the first cycle with rst_n high to the first transfer taken (the model's
                             FIRST_TRANSFER_DELAY)
===================== ====== ==========================================================================

The model and the trackers settle a DONE in the cycle before it is on the pins, and from there it ends the
commit, loads the active bank and counts in the status word, so a READ or COMMIT in d - 1 sees the new
state and one in d - 2 the old. In the cycle in which rst_n falls they also settle a DONE due two cycles
later before clearing their state, since outputs up to a + 2 are those of normal operation and no packet
of cycle a or later is taken. Settling two cycles ahead in every cycle would give the READ and COMMIT in
d - 2 the new state as well (design review, A1).

The trackers were checked against a stand-in for ``mlse_top`` that drives the outputs of the .expect
files. With the testbench as it stands the stand-in passes all twelve runs, with a latency of 75 cycles and
9.882 pairs per cycle in the workload. Copies of the testbench with one rule broken each fail: DONE settled
two cycles ahead in every cycle fails commit_race (the status read in d - 2), no extra DONE in the cycle in
which rst_n falls fails reset (the DONE in a + 2 is called unexpected), outputs dropped from a + 2 fail
reset (decisions in a + 2 with none due), and the quiet rule from two cycles into reset fails reset. The
testbench of the earlier delays (9, 5 and 2) fails the new vectors in reset and commit_race. The stand-in
and the copies are not kept.

On the RTL with the lookahead registers and lane stages, ``signoff run signoff/mlse_top.toml --only bench``
and the same for ``mlse_tile`` pass every run, with a latency of 75 cycles and 9.882 pairs per cycle. The
RTL before that change fails eleven of the twelve runs on the new vectors, each at its first DONE or its
first decision, both two cycles early, and passes only idle.

The four-state reset bench (``tb/reset_x_tb.sv``) judges the top's outputs from three cycles after
``rst_n`` falls, and keeps the pin delays of the interface rather than those of the RTL package, so a
wrong DONE delay in the RTL fails its response check.

Reset and idle
--------------

There is one clock domain, so ``rst_n`` is the only reset. The interface asks for a test of that reset
alone, in mid-traffic and with a transfer in the first accepting cycle after it. Together with idle, these
are the runs that hold each case:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - case
     - run
     - what shows it
   * - reset in mid-traffic, with decisions and responses due in cycles a to a + 3
     - reset
     - those of a to a + 2 are sent, later ones never
   * - reset during a commit, two cycles before its DONE, three cycles before it, and two cycles
       before a DONE that a packet response pushes to a + 3
     - reset
     - the commit is cancelled, DONE is sent in a + 2, or it is lost
   * - reset of a quiet block after normal operation: every lane idle for 40 cycles, no packet during
       the last two periods
     - idle_edges
     - the RESYNC response, bank words of 0, decisions on the zero bank, then a commit and its periods
   * - a beat and a window start in the reset's last cycle r - 1, and in r and r + 1
     - idle_edges
     - no response for them, and no period starts before r + 3
   * - a beat and a pair in r + 2 (ignored) and in r + 3 (taken)
     - reset, idle_edges
     - the beat in r + 3 gets RESYNC in r + 6, the periods start in r + 3
   * - reset released at each beat of a WRITE
     - reset
     - the shadow bank read back
   * - idle entry and exit, with the tile clocks stopped
     - idle_edges
     - every decision of 96 whole windows equal to the model's, lanes back 12 to 23 slots after their last
       pairs
   * - commit while every lane is idle and every tile clock stopped
     - idle_edges
     - the swap at the arming, the new bank in the next period, DONE and the reads
   * - reset while idle
     - idle_edges
     - as for the quiet block above
   * - first pair after 200 idle cycles
     - wake_gaps
     - every decision of lanes 0 and 11
   * - scan shift behind traffic, with the functional inputs at 0 and at random, then a reset in
       functional mode of 4 and of 2 cycles
     - reset
     - no RTL assertion fires during the shift or the reset, every output is 0 from a + 3, the bank and
       status words read 0, and the decisions of a new commit and of the zero bank follow

The testbench checks every decision and response. So a pair that is lost, taken twice or decoded with the
wrong bank across an idle stretch shows as a missing, extra or wrong decision, and each whole window
must give exactly 224 decisions.

The power runs wrap the testbench in ``tb/replay_top_tb.sv``. With ``+enables_on_from=C
+enables_on_to=D`` it forces every tile's root gate enable high from cycle C to cycle D - 1. The forced
enable reaches the tile clocks, since the record that the run writes counts each tile's clock edges and
its open gate edges and requires them to be equal. In an RTL run of idle with the force on cycles 400
to 1487, the window that the idle-power check costs, the tile clocks rose at 13,056 of the 13,056 tile
edges of that window, against 0 without the force. The bench passed both times.
``tests/cases/power_enables_forced.pins`` names that run as a bad input that the idle-power check must
fail (``run idle`` and ``enables_on 400 1488``). The check's script does not read an ``enables_on`` line
yet, and the final databases were not there to cost either run, so the check has not been seen to fail
on this input.

Mutants
-------

The sign-off mutants check draws 30 mutants over all modules and 20 more in control logic, and the bar
is 26 and 14 caught. Each level's configuration draws its own: the top's over the whole block, with a
mutant in one tile instance, and the tile's in ``mlse_tile``, which the same testbench tests in all twelve
instances at once. Only the draws of the default seed have been run.

Top's draw
~~~~~~~~~~

With the nine runs up to post_cursor the top's draw caught 24 of 30 and 15 of 20. The runs low_snr and
pause_resume were added for the survivors that a test can reach, and the check now catches 28 of 30 and
16 of 20. With idle_edges as a twelfth run, on the RTL of a00ec2e, it caught the same 28 and 16, and the
same six mutants below survived.

.. list-table::
   :header-rows: 1
   :widths: 8 62 12 18

   * - mutant
     - change
     - before
     - after
   * - 3
     - Tile 4 never applies the window start state (bit 3 of the step stuck at 1 in its zero test).
     - survived
     - pause_resume
   * - 4
     - Tile 3, ACS 2: the least path metric of a predecessor is 4 low when branch 1 wins and bit 2 is
       set.
     - survived
     - low_snr
   * - 17
     - Tile 11, ACS 3: the clock gate enable of the window-A path metric is inverted.
     - survived
     - pause_resume, low_snr
   * - 28
     - Tile 4, ACS 1, predecessor 1: bit 1 of branch 0's metric stuck at 1 in its compare with
       branch 3.
     - survived
     - low_snr
   * - 107
     - The top's tracker of lane 5 takes any valid pair while idle, so a stray pair delays the lane's
       swap and the DONE response.
     - survived
     - pause_resume

Mutant 3 needs a window whose decisions depend on its start state, which random data hardly gives
because every state can be reached from every state. In the differential periods of pause_resume the
tile keeps the path metrics of the abandoned window, where state 3 leads, and decodes every in-phase bit
as 1. Mutant 17 needs a gap inside a window, since at full rate the stored path metric is never read,
and no earlier run had gaps on the last lane. Mutants 4 and 28 only change a compare within 4 and
within 2 of a tie, which the noisy runs with their large taps never reach.

The six survivors below change no output that the testbench sees, so no test can catch them. The check
did not try to prove them equivalent because the design is too large, so the reasons are our own
reading of the RTL. The runs that abandon periods and idle lanes pass with 12, 90 and 97 in place.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - mutant
     - change
     - why no output changes
   * - 9
     - Tile 6: bit 11 of beat 4 of the shadow copy stuck at 0 (bank bit 267, bit 19 of e1[2]).
     - The bit is never 1, as shown below.
   * - 12
     - Bit 2 of lane 5's hold counter stuck at 1 after the decrement, so the counter never reaches 0
       and tile 5's clock never stops.
     - Power only, as shown below.
   * - 90
     - Tile 3's tracker keeps its position register when a period is abandoned.
     - The position is read only inside a period, and the pair that starts the next period
       overwrites it first.
   * - 97
     - Tile 7's gap counter counts every slot without a taken pair inside a period (the !slot_valid
       term is lost).
     - Inside a period every valid slot is a taken pair, which has priority.
   * - 98
     - The bank bus valid of row 1 is not cleared in reset.
     - At most one beat of a broadcast cut by the reset is written, as shown below.
   * - 103
     - The energy unit's pipeline gate enable lacks partial_valid.
     - The 80 operand steps of a commit issue in consecutive cycles, so vector_valid or
       product_valid is set whenever partial_valid is.

e1[2] is the energy of H1 x for the X symbol in quadrant 0 and the Y symbol in quadrant 2, which is
``2 |h_xx - h_xy|^2 + 2 |h_yx - h_yy|^2`` over the entries of H1. Each difference has real and imaginary
parts of at most 255 in magnitude, so e1[2] is at most 8 x 255^2 = 520,200, below 2^19 = 524,288. The
model's search over every corner of the coefficient box gives the same largest value, and only e0[0]
and e1[0] reach 2^19.

With mutant 12, tile 5's clock runs while its lane is idle. Without a valid pair, a bank beat or a swap
tag, every tile register keeps or recomputes the value it holds, so the outputs are the same and only
the idle power rises. The testbench has no view of power.

With mutant 98, the row 1 register follows the energy unit's beat valid, which is cleared by the same
reset, one cycle late. So a reset in the middle of a broadcast writes at most one more beat of that
broadcast into the shadow copies of row 1. A reset cancels the commit, and the next commit rewrites all
15 beats before any active register loads from the shadow copy.

On the RTL with the lookahead registers, lane stages and region reset registers, and with the vectors of
the new delays, the top's draw caught 28 of 30 and 15 of 20. Six of its seven survivors are the cases
above under new numbers: 11 (mutant 9, the same bank bit), 90 (like 12, the clock of tile 1 never stops),
91 (mutant 90), 99 (mutant 97), 100 (mutant 98) and 103. The new one is 14, the output of the enable
registers' own reset register inverted. By our reading of the RTL, outside reset it holds every tile clock
on, which changes power only, and a reset after normal operation still gives every tile the edge a + 2
that resets it, since the enable of that edge was formed in cycle a + 1. Only the reset from power-up
differs, where the tile clocks need not run at all, and in the RTL runs that reset gives the same outputs
too. The check did not try to prove any of this, and no run was made to show it.

Tile's draw
~~~~~~~~~~~

In run signoff-01, on the RTL of 4b053a9, the tile's draw caught 27 of 30 and 19 of 20, and mutants 8,
14, 24 and 106 survived. idle_edges was laid out for them. With it added to the bench runs,
``signoff run signoff/mlse_tile.toml --only bench,mutants -j 4`` on a checkout of that RTL caught 30 of
30 and 20 of 20, and each of the four failed in idle_edges:

.. list-table::
   :header-rows: 1
   :widths: 7 33 35 25

   * - mutant
     - change
     - how idle_edges reaches it
     - first failing line
   * - 8
     - The clock into the cross-term register's gate is inverted, so the cross terms load at the
       falling edge, half a cycle early.
     - The swap rides on A0 of a period that follows B271 at once, so B271 is in loop 1 when the new
       cross terms load. The four states tie through the differential period, so its metrics pick the
       best state and the decision for B239.
     - cycle 696 decision_data[19:16]: expected 4, seen 6
   * - 14
     - Bit 0 of one Booth row of an H0 projection (Y symbol 1+j) stuck at 0.
     - The bit counts only for an odd rotated coefficient and a Booth digit of 1 or -1. Both weak banks
       have an odd re(h0_yy) - im(h0_yy), and half the lanes sample YI values of 33 to 60.
     - cycle 793 decision_data[27:24]: expected 4, seen 5
   * - 24
     - The variant 0 select of state 1 stuck at 1 in bit 1 of the cross term of pair 0001, which adds 4
       to that metric whenever state 1's survivor is another variant.
     - Weak banks with noise of their own size give compares within a few counts.
     - cycle 939 decision_data[3:0]: expected 1, seen 5
   * - 106
     - The reset term of the energy register's gate enable stuck at 0, so a reset keeps the energies of
       the last bank.
     - After the reset of the quiet block every candidate ties on the zero bank, while the energies of
       the last bank, least away from quadrant 0, move the decisions.
     - cycle 2708 decision_data[3:0]: expected 0, seen 4

The loop-1 select copies of a00ec2e changed the draw on the current RTL. There the same mutants are 9, 15
and 106 (24 is now a variant select bit that pause_resume catches), and the check caught 28 of 30 and 19
of 20 without idle_edges and 30 of 30 and 20 of 20 with it, the three in idle_edges at the same cycles as
above. The change of the old mutant 24 was made by hand to a copy of the current RTL outside the
repository (state 1, pair 0001, bit 1 of the variant 0 term forced). Every run before idle_edges passed
with it, and idle_edges failed at cycle 939 as above. On the RTL with the lane stages and the vectors of
the new delays the tile's draw catches 30 of 30 and 20 of 20.

Readings of the specification
-----------------------------

Where the specification and the interface leave a choice, the model takes the following one.

- A lane that stops inside a period is idle from the cycle after its 256th empty slot, that is 257
  cycles after its last valid pair, and swaps then.
- ``config_last`` without ``config_valid`` is not a beat. No vector drives it.
- A reset clears the outputs from cycle a + 3 whatever its length, also when rst_n is high again
  by then. Every reset in the vectors is at least two cycles long.
- Every packet response carries the address field of its header, for NOP, COMMIT and BAD_OPCODE too.
- A packet that starts in the first accepting cycle after reset is taken by the port and answered with
  RESYNC, since the decoder discards beats up to the first ``config_last``.
- A scan shift cancels a commit in progress and loses every decision and response due from its first
  cycle on. The outputs of that first cycle still come from functional edges, but they are not judged.
