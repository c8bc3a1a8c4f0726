Model checking of the memory protocol
=====================================

The memory side of Keelson-MCU has two places where requests meet on common state. One
macro bank is read and written by zero-fill, the boot loader, loads and stores (with the
read-modify-write of partial stores), fetch and the scrubber, and its read register holds
an answer for one cycle only. The pipeline reads that state in F1 and M1 and takes the
answers two stages later. We check both in Murphi before the RTL is written, with one
model each, at the smallest size at which requests collide. Both run under Rumur with
``make model``.

The rules as the models hold them are the ones in the Keelson-MCU specification
(Pipeline, Memories) and the Keelson-MCU interface note (Where requests meet, Memory words
and check bits), made exact where those sections leave a choice. The choices are listed
under Decisions and belong in those sections.

Bank model
----------

``model/murphi/banks.m`` is one IMEM bank, cycle by cycle. IMEM is taken because it has
every master. A DMEM bank is the same bank without fetch and boot loader.

* Two rows. A word is two data bits (a partial store writes the low bit and keeps the
  high bit) and a health of good, single error or uncorrectable. An uncorrectable word
  holds a garbage value that no good word can have.
* The copy side: zero-fill, boot loader writes, one load/store master with the
  read-modify-write (read in cycle R, bank locked in R + 1 and R + 2, merged word taken
  from the read register in R + 2 and held, write and grant in R + 3), fetch with retry
  in the next cycle, and the scrubber (read, answer in R + 2, write-back of the held
  corrected word in R + 3 if the bank is free, otherwise a new read of the word, cancel).
* The bank wrapper: the macro, and the read register, which loads at the end of R + 1 and
  is marked valid only in R + 2.
* The memory controller routes each answer in R + 2 to the master that it granted in R.
  Each master keeps its own list of reads outstanding, and an answer that a master does
  not expect in that cycle is an error, as is a missing one.
* Zero-fill, boot and run are phases in that order, as the specification orders them.
  The start states are every content of the two rows with all copy state cleared, which
  is also the state after a reset in mid-traffic (a write cut by the reset leaves any
  content).
* Upsets raise a word's health by one step at any time. An injected check-bit error
  (ECC_INJECT) is the same event.
* Scrub ticks come at any time while the scrubber is idle, which covers every k.

The model checks:

* every answer comes from the right read of the right master, in grant order, from a
  read register loaded in the cycle before;
* a read returns the last value granted to that word (corrected if it had one error), or
  is reported uncorrectable exactly when the word was;
* every word that is not uncorrectable holds the last value granted to it, so no write
  is lost and no partial store merges garbage into a good word;
* a scrub write-back writes only the word's current value;
* no deadlock, and from every state the load/store master, fetch and the scrubber can
  each be served (Rumur liveness).

Pipeline model
--------------

``model/murphi/pipeline.m`` is the core from F1 to M3, cycle by cycle, on two IMEM banks
(word address bit 0), so that sequential fetches alternate banks and a load meets a fetch
on either.

* F1 requests the next PC, is granted unless a load, store or read-modify-write holds
  that bank, and retries the same address in the next cycle if not.
* F2 is the macro access. F3 takes the read register into the four-entry instruction
  buffer, whose head is the instruction in D.
* D stalls for load-use only. X holds for MUL and DIV (any length) and while M1 holds.
  M1 holds until granted: a read-modify-write to IMEM holds it for three cycles (read,
  wait, merge) and is granted in the fourth (its write), as in the bank model, and the
  bus or a peripheral holds it any length. M2 and M3 never stall. Loads take their
  answer from the read register in M3.
* A taken branch decides a redirect in every cycle that it is in X, from its first cycle
  there until it leaves, to the target that X keeps. The decision is registered, and
  fetch and D act on it in the next cycle, the redirect cycle. Each redirect empties the
  buffer and makes every fetch granted up to then stale, and answers of stale fetches
  are dropped in F3. D issues nothing in a redirect cycle, and the instruction that it
  issued in the decision cycle is dropped as it enters X.
* D reads the register bank with source fields that the fetch unit registers for the
  next head. The model holds which fetched word the registered fields came from, and
  selects it at each edge from the state before the edge: the entry behind the head when
  D issues, the word that F3 writes when no other entry is left, nothing after a
  redirect. The register bank and its values are not modeled.
* The scrubber reads any bank that is free in a cycle. Its write-back does not touch the
  read register and is left to the bank model.
* The program is chosen cycle by cycle: D issues an ALU operation, MUL/DIV, a branch
  (taken or not), a load, a store or a partial store to either bank or to the bus, and
  says whether it uses the result of the loads in flight.

Addresses are held modulo 8 and shifted after every cycle so that the next program
address is 0 or 1. Branch targets are one and two words back, one of each bank parity.
A branch that waits in X fetches its target again after every redirect, so stale fetches
of the target address are in flight when it leaves. The address alone therefore cannot
tell a stale word, and each fetched word carries a flag that only the checks read: every
redirect sets it on the words in flight, and D must never decode a word with it set. In
the same way an instruction that D issues in a decision cycle is flagged, and X must
never act on it.

The model checks:

* every fetch answer is taken from a read register loaded in the cycle before, and no
  fetched word is dropped because the buffer is full;
* every instruction that D issues outside a decision cycle is the word fetched from the
  next program address after the last redirect (no word lost, duplicated, reordered,
  stale or taken from another master's read);
* no instruction that D issued in a decision cycle executes in X;
* the registered source fields always belong to the head of the buffer, the word that D
  decodes (an invariant);
* load answers and the read-modify-write merge use the read register of their own read;
* an instruction that uses a load's result reaches X only when the load is in W;
* no deadlock, and from every state an instruction can issue and a fetch can be granted.

Running
-------

``make model`` generates both verifiers into ``build/murphi/`` with Rumur (four threads,
stuttering deadlock detection), compiles them with ``cc -O2 -mcx16``, and runs each under
a limit of 300 s. It fails on any error, deadlock, liveness failure or time-out, or when
the log does not say "No error found". It then runs each model once with one rule switch
inverted (the switches are at the top of each model) and fails unless that run reports
its counterexample, so every check below is seen to fail on a bad rule.

Results of the last run (two threads, with ``RUMUR_FLAGS`` set on the command line, on
a shared machine with a load average of about 14):

==============  ==========  =======  ===========  ======
Model           State bits  States   Rules fired  Time
==============  ==========  =======  ===========  ======
``banks.m``     198         703,006  14,371,846   138 s
``pipeline.m``  199         162,809  10,379,781   190 s
==============  ==========  =======  ===========  ======

The inverted runs in the same target:

======================================  =======  =====
Run                                     States   Time
======================================  =======  =====
``banks`` CANCEL_FROM_READ              38,175   1 s
``banks`` RMW_SKIPS_BAD_WORD            36,666   0 s
``pipeline`` FETCH_INTO_BUFFER          725,749  224 s
``pipeline`` COUNT_F3_IN_FLIGHT         59,383   8 s
``pipeline`` LOAD_USE_BY_STAGE          115,986  24 s
``pipeline`` DROP_REDIRECT_CYCLE_FETCH  103,731  22 s
``pipeline`` SOURCE_FROM_F3             7        0 s
``pipeline`` KILL_WRONG_PATH            1,477    0 s
======================================  =======  =====

Most of each time is the liveness proof. The whole target, with the eight inverted runs
and the compiles, took about 11 minutes. The pipeline model alone took 295 s with one
thread. The version before the registered redirect, which redirected fetch straight from
X, gave 142,061 states in 109 s with four threads at a load average of 4 to 7, so the
registered decision and its target add about 15% to the states. Another run of that
version alone at a load average of about 13 took 127 s. An older pipeline model, with
the partial store granted in R + 2 and one redirect per branch, gave 142,069 states in
95 s on the same machine: the third cycle of the read-modify-write adds states, and a
branch that waits in X keeps the buffer empty, which removes about as many. The bank
model before its merge phase (merged write in R + 2) gave 399,326 states in 56 s.

The FETCH_INTO_BUFFER run depends most on how the threads share the search. With the
version before the registered redirect it took 42 s with four threads, 98 s in a run at
a load average of about 23, and 805 s (1,139,704 states) with one thread, which is how
its shortest trace below was found.

Decisions
---------

These rules are what the models hold and pass with. Each one is either needed for a
check to pass (the counterexample is given below) or a choice the sections above leave
open.

#. **Scrub cancel window.** A scrub write-back is cancelled by any write to the same word
   granted from the cycle after its read was granted up to and including the cycle in
   which the write-back would go. The scrubber watches from its read, before it knows
   whether the word has an error (counterexample 1).
#. **Write-back slot.** The corrected word is held for one cycle and the write-back goes
   in the cycle after the scrub answer (R + 3), if no other master requests the bank then
   and that cycle is not the lock, merge or write of a read-modify-write. Otherwise the
   word is read again, unless another master writes it first.
#. **One word per scrubber.** A scrubber keeps one word open from its read to its
   write-back or cancel, so the cancel compares one address. A tick that comes meanwhile
   waits.
#. **Partial store to an uncorrectable word.** When the read of a read-modify-write finds
   an uncorrectable word, the write is not made. The store is still granted in R + 3 and
   raises a store access fault in M3, and the word stays uncorrectable and is counted
   (counterexample 2).
#. **Fetch answer.** F3 takes its word into the instruction buffer in R + 2, or drops it if
   stale. The read register is never read later (counterexample 3).
#. **F1 stop rule.** F1 requests only while the buffer entries in use (the instruction in
   D included) plus the fetches in F2 and F3 that are not stale, plus one, are at most 4.
   No credit is taken for D issuing in the same cycle. In steady flow this still allows a
   fetch every cycle (1 + 2 + 1 = 4) (counterexample 4).
#. **Redirect.** A taken branch decides a redirect in every cycle that it is in X, from
   its first cycle there until it leaves, and the last redirect is the one that counts.
   The decision is registered, and fetch acts on it in the next cycle, the redirect
   cycle. X keeps the target of a branch that waits behind M1, so every redirect goes to
   the same address. At the end of each redirect cycle the buffer is emptied, the word in
   F3 is dropped, and every fetch granted up to and including that cycle is marked
   stale. This includes the fetch that F1 is granted in the redirect cycle itself,
   because ``fetch_req_o`` comes from voted state and cannot see the redirect
   (counterexample 5).
#. **Load-use by stage.** D holds an instruction that uses a load's result while that
   load is in X, M1 or M2. With no hold in X or M1 this is the load-to-use of four
   cycles. A hold ahead of the load lengthens it, so it must not be built as a count of
   cycles (counterexample 6).
#. **Register read fields.** At a redirect edge the registered source fields become
   invalid. At any other edge at which D issues or the buffer is empty, the fetch unit
   registers the fields of the next head: the entry behind the head if there is one,
   otherwise the word that F3 writes in that cycle. Otherwise the fields are kept. A word
   that reaches an empty buffer is therefore decoded in the next cycle with its own
   fields (counterexample 7).
#. **Wrong path.** D cannot see a decision in its own cycle, so it may issue the
   instruction behind the branch. That instruction enters X in the redirect cycle and is
   dropped there, and D issues nothing in the redirect cycle. An instruction that was in
   X in the decision cycle already is the branch itself, waiting behind M1, and stays
   (counterexample 8).

The bank lock between the read and the write of a read-modify-write is not needed by any
of the checks. A run of the bank model without it found no error (802,878 states,
103 s). The only other writer of a locked bank is a scrub write-back, which writes the
current value. We keep the lock as specified, and it costs a fetch to that bank two
cycles.

Counterexamples
---------------

Each one was found by the model with the rule switch inverted, and is found again by every
``make model``. The traces are the shortest ones (one thread), cycle by cycle from the
first cycle of the run phase or of the core.

1. Write between scrub read and scrub answer (``CANCEL_FROM_READ``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule tried: a write cancels the write-back only while the write-back is pending, that is
from the scrub answer on.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
before      Row 0 holds 0 after zero-fill, an upset gives it a single error
1           Scrubber reads row 0
2           Store writes 1 to row 0 (the scrubber has no write-back pending yet)
3           Scrub answer: single error, write-back of 0 is made pending
4           Write-back writes 0 to row 0, and the store's 1 is lost
==========  ==============================================================

Rumur reports "scrub write-back overwrites newer data". The store came between the read
and the answer, where nothing watched the word. Decided: decision 1.

Testbench case ``+test=scrub_cancel``: set SCRUB_CTRL.k to 4, inject a single check-bit
error into a DMEM word W (ECC_INJECT mask 0x01 on a ``sw``), then run a loop that stores
a new value to W every other cycle and reads it back, for at least 64 scrub periods. The
bench checks from the bank pins that a store to W was granted one and two cycles after a
scrub read of W, and that W always reads back its last store. The same with an IMEM word
and stores to IMEM.

2. Partial store into an uncorrectable word (``RMW_SKIPS_BAD_WORD``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule tried: the read-modify-write always writes the merged word with new check bits.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
before      Row 0 holds 0 after zero-fill, two upsets make it uncorrectable
1           Partial store to row 0: read
2           Bank locked
3           Bank locked, the merge takes the uncorrectable word from the
            read register and holds it
4           Merged word written with fresh check bits
==========  ==============================================================

Rumur reports that the invariant "a valid word holds the last value written" failed: row
0 is a good word holding garbage in its other bytes. The merge took the uncorrectable
bytes and the new check bits made them look valid. Decided: decision 4.

Testbench case ``+test=rmw_uncorrectable``: store a word to W with ECC_INJECT mask 0x03
(two check bits), then ``sb`` to W. Expect a store access fault (mcause 7, mtval the
address of the ``sb``) and DMEM_DOUBLE incremented, then a load access fault on ``lw``
from W. A ``sw`` to W then clears it and reads back. The same for ``sh`` and for IMEM.

3. Fetched word kept in the read register (``FETCH_INTO_BUFFER``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule tried: F3 takes its word only when the buffer has room, and otherwise waits with the
word left in the read register (F1 and F2 wait too). This is the fetch that the design
review found faulty, and the model finds the fault again.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
1 to 3      Words 0, 1, 2 fetched, word 0 in the buffer
4           D issues word 0, a DIV, F1 fetches word 3
5, 6        DIV holds X, F1 fetches words 4 and 5
7           Word 4 fills the buffer (words 1 to 4), F1 fetches word 6, the
            scrubber reads bank 1
8           Word 5 in F3 waits in the read register of bank 1, which takes
            the scrubber's word at the end of the cycle
9           DIV ends, D issues word 1, F3 puts the scrubber's word into the
            buffer
10 to 12    D issues words 2, 3, 4
13          D decodes the scrubber's word where word 5 is due
==========  ==============================================================

Rumur reports "instruction decoded out of order or from a stale read register". A four
thread run finds longer traces of the same kind, for example with D stalled for load-use
behind a load in M1. Decided: decision 5, with decision 6 to keep room for the word.

Testbench case ``+test=fetch_stall_scrub``: load-use stalls and DIVs in a loop, with
loads from IMEM and the scrubber at k = 4, comparing every result with the reference
model.

4. F1 forgets the word in F3 (``COUNT_F3_IN_FLIGHT``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule tried: F1 counts the buffer and the fetch in F2 only, since the word in F3 goes into
the buffer at the end of the cycle.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
1 to 3      Words 0, 1, 2 fetched, word 0 in the buffer
4           D issues word 0, a DIV, F1 fetches word 3
5, 6        DIV holds X, buffer at 1 and 2 entries with one fetch in F2:
            F1 fetches words 4 and 5
7           F1 stops, word 4 fills the buffer (words 1 to 4)
8           Word 5 arrives in F3 with the buffer full and D held
==========  ==============================================================

Rumur reports "fetched word lost: instruction buffer full". Decided: decision 6.

Testbench case ``+test=fetch_fill``: a DIV followed by at least eight dependent-free
``addi`` to one register, placed at each of the eight IMEM bank offsets, and the same
behind a MUL and behind a bus load with XBUS_WAIT at its maximum. The register and
minstret must match the reference model.

5. Fetch granted in the redirect cycle (``DROP_REDIRECT_CYCLE_FETCH``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule tried: the redirect marks the fetches in F2 and F3 stale, but not the one that F1 is
granted in the same cycle.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
1 to 3      Words 0, 1, 2 fetched
4           D issues word 0, a taken branch back to word 7; F1 fetches word 3
5           Branch in X, which it leaves at this edge, decides the redirect;
            D issues word 1; F1 fetches word 4
6           Redirect cycle: word 1 dropped in X, buffer emptied, word 3 in
            F3 dropped, word 4 in F2 marked stale; F1 is granted word 5, not
            marked stale
7           Word 4 dropped in F3; F1 fetches word 7
8           Word 5 goes into the buffer
9           D decodes word 5 where word 7 is due
==========  ==============================================================

Rumur reports "instruction decoded out of order or from a stale read register". Decided:
decision 7.

Testbench case ``+test=branch_stale``: taken ``beq``, ``jal`` and ``jalr`` at each of the
eight bank offsets, each followed by six ``addi`` that mark a register, which must stay
unchanged. The same with the branch held in X behind a ``sb`` to DMEM and behind a bus
store, where it redirects in every cycle that it waits.

6. Load-use as a count of cycles (``LOAD_USE_BY_STAGE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule tried: D holds a dependent instruction for three cycles after the load entered X,
which gives the four-cycle load-to-use.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
4           D issues a load from the external bus
5           Load in X, count 3, an ALU operation issues behind it
6           Load in M1 waits for the bus, count 2
7           Still waiting, count 1
8           Bus access ends with the count at 0, D issues the dependent
            instruction
9           Dependent instruction in X with the load in M2
==========  ==============================================================

Rumur reports "load result used before it reaches W". Decided: decision 8.

Testbench case ``+test=load_use_hold``: an ``lw`` from the external SRAM with the wait
states at their maximum, followed at once by an ``add`` that uses it; an ``sb`` to DMEM,
then an ``lw`` and a dependent ``add``; and a plain ``lw`` and ``add`` with no hold,
which must show a load-to-use of four cycles.

7. Source fields only from the buffer (``SOURCE_FROM_F3``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule tried: the fetch unit registers the source fields from the buffer entries only, and
not from the word that F3 writes in the same cycle.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
1, 2        Words 0 and 1 fetched
3           Word 0 goes from F3 into the empty buffer and no fields are
            registered, so in cycle 4 D would decode word 0 with the register
            bank read for no word
==========  ==============================================================

Rumur reports that the invariant "register read fields are those of the head" failed.
The same happens whenever D takes the last entry while F3 writes, and after every
redirect, so with the rule tried D would have to wait a cycle at each of them. Decided:
decision 9.

Testbench case ``+test=source_fields``: a taken ``jal`` to each of the eight IMEM bank
offsets, where the first instruction at the target and the one after it read different
registers; the same with a ``sb`` to IMEM ahead of the ``jal``, which keeps fetch off
its bank. Every result must match the reference model.

8. Instruction behind a deciding branch (``KILL_WRONG_PATH``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule tried: D issues nothing in the redirect cycle, and X takes whatever D issued before
it.

==========  ==============================================================
Cycle       Event
==========  ==============================================================
1 to 3      Words 0, 1, 2 fetched
4           D issues word 0, a taken branch
5           Branch in X decides the redirect and leaves; D issues word 1
6           Redirect cycle: word 1 executes in X
==========  ==============================================================

Rumur reports "wrong-path instruction executed in X". D cannot see the decision in its
own cycle, so the instruction behind every taken branch that D has ready reaches X.
Decided: decision 10.

Testbench case ``+test=wrong_path``: a taken ``beq``, ``jal`` and ``jalr`` at each of the
eight bank offsets, each with a CSR write, a store, a load with an access fault, a MUL or
an ``ecall`` right behind it. None of these may write a register, a CSR or memory, trap,
or count in ``minstret``.

Left out
--------

Bank model:

* one bank of two rows with two data bits, and no address errors, no upsets in the read
  register or pins, no echo check and no counts;
* zero-fill and the boot loader never meet the other masters, since the phases keep
  them apart, so their priorities are not exercised;
* the boot loader's retry after a bad image, which is more boot writes;
* BIST, which holds everything else in reset.

Pipeline model:

* data values, the register bank and every bypass other than the load result into X.
  The register read is held only as the word its source fields came from, and operands
  are taken when an instruction enters X and held while X holds, so that X keeps the
  operands of a waiting jump is assumed and not checked;
* the register-bank refresh, which reads through port 0 and can stall D for a cycle;
* what a store to IMEM writes, and ``fence.i`` (a ``fence.i`` is a redirect to the next
  address);
* traps, ``mret``, interrupts and WFI, and the imprecise trap of a load that meets an
  uncorrectable word; a trap and ``mret`` redirect as a taken branch does, which the
  model has;
* DMEM banks, which behave as IMEM banks without fetch, and W, which never stalls;
* the scrub write-back, zero-fill and the boot loader, which are in the bank model;
* program dependencies are over-approximated: an instruction that uses a load result uses
  every older load in flight.
