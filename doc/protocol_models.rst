=============================
Quartzite-GLB Protocol Models
=============================

The miss path of a bank is checked with two Murphi models, which were written before its RTL and follow its timing of
the walk, and the cache as a whole has a Python reference model that gives the expected counts of a stimulus. Both
Murphi models describe one bank with three lines in one set, two ways, two in-flight entries, three link records and two
fill buffers, which is the smallest size at which lookups merge, entries and records run out, and a line is evicted
while its entry still waits for its walk.

You run the Murphi models with ``make model`` and the reference model's self-test with ``make model-reference``. Neither
runs in CI.

Message model
=============

``model/murphi/glb_messages.m`` treats every step of the miss path as a message that fires in any order that its state
allows: issue of a lookup with its credits, stage C (hit, merge or allocate), the AR request, the R beat (in any order,
with or without an error), the pop into a fill buffer, the fill slot and install, the link write of the oldest append,
the start of a walk, each walked record, and the return of that record and, after the last one, of the entry, its fill
buffer and its entry credit. A return must come before the next walked record, because the RTL makes it at the next
edge, but a walk may start before it. A fabric reset may occur once, at any point. Stage C of a lookup and of an install
is one step, since the pipeline model shows that the same-edge bypasses make that exact. A message that arrives in a
state that does not expect it is an error, for example an R beat for an entry that is not waiting for one, an append to
a chain under walk, or a walk that finds no fill buffer.

Pipeline model
==============

``model/murphi/glb_pipeline.m`` advances the bank one clock edge per rule. The inputs of each cycle are free: what the
allocator loads into stage T (a lookup of any line, when all three of its credits are non-zero, a fill that waits for
its slot, or a hole), whether an R beat is popped and with which response, whether the shared link write port grants the
bank, whether the walk advances or stalls, and which ready entry it starts next. Choices that give the same edge as
another, such as a start while a walk goes on, are left out. The stages follow the pipeline of the specification.

===== ===================================================================================================================
Stage What the model does at the edge that ends the stage
===== ===================================================================================================================
T     Registers the entry search against the entry flops, and samples the tag word. The sample is undefined when a tag
      write lands at the same edge, and the write's whole word is then kept in the bypass register.
C     Compares the ways (bypass word or macro word), updates LRU on a hit, and decides hit, merge or allocate. An install
      picks the invalid way, else the LRU way, writes the tag and marks the entry filled. Pending counts rise here.
D     Reads the hit way's data macro and checks the element, or writes the fill line into the victim way.
===== ===================================================================================================================

The link macro is written by the oldest append when the port grants it, and read by the walk, whose read data gives the
next read address. A read of the macro word that is undefined is an error of the checker itself, so a missing bypass
shows up as a read of an undefined value.

The beat register takes the record read at the edge before, and a stalled walk reads the same record again. A walk
starts while the walk is idle, or at the edge at which the last record of the previous chain enters the beat register,
and it reads the head of its chain at that edge. The returns of each beat are registered. At the next edge the walked
record goes back to the free list with its record credit, and after the last record of a chain the entry is released,
its fill buffer freed and its entry credit returned.

What both models check
======================

* Every waiting lane is served exactly once, with data of its own line, from a hit or from the walk of its entry.
* When every lookup of a round has been served, every entry, record and fill buffer is free or is returned at the next
  edge, the queues and stages are empty, and every credit is back or returns with it. A new round starts with the tags
  kept once the returns are done.
* No line has two unfilled entries, and no line is installed in both ways.
* A credit held by a lookup always finds its entry, record or append-queue slot.
* A state in which every resource is free stays reachable from every state (no deadlock or livelock), and no state is
  stuck.

Results
=======

Both models were run with the checker from the distribution's package (version 2025.02.02), compiled with ``-O2
-mcx16``, on two threads of a shared machine.

================== =========== ============ ======= ======
Model              States      Rules fired  Time    Result
================== =========== ============ ======= ======
messages           679,318     1,829,073    9 s     pass
pipeline           361,878     3,429,463    99 s    pass
================== =========== ============ ======= ======

The pipeline model explores its states in about 35 s and spends the rest proving that the quiescent state stays
reachable. ``make model`` stops a model after 300 s. It takes about six minutes in all, most of it to compile the
fifteen verifiers. Before the walk followed the RTL, the message and pipeline models had 514,034 and 280,861 states.

Each model has a constant ``MUTANT`` that removes one rule of the design. ``make model`` builds every variant and passes
only if each one fails with its own message, so the checks are seen to fail. A variant can fail on more than one check
at the same depth, so the variants run on one thread, which finds the same error on every run. The counterexamples of
these variants are the cases below. No counterexample was found against the rules that the RTL follows.

What the models leave out
=========================

* Other banks. They appear only as a link write port that may refuse a grant and a walk that may wait.
* The pick of the next walk. The RTL picks round robin from registered ready flags into a next-walk register, so it
  reads the head of a chain two edges after the earliest start that the model allows. The model may start any ready
  entry at any later edge, which includes every start the RTL can make.
* The cycle between the grant and the link write. The model writes the record at the edge of the grant, which stands for
  the edge at which the RTL writes the macro from its write register.
* Lane masks and word offsets. A lookup stands for one record, that is, one group's lanes on one line.
* The allocator and the result path. Issue is a free choice under the credits, and a walk beat leaves at once or stalls.
  The holes and the beat counts that ask for them are left out with them.
* Sets other than one, configuration packets, invalidate, core reset and the asynchronous FIFOs. The fabric reset is in
  the message model only.
* The B0 prefetch probe. It enters as a third kind of stage-T item next to lookups and fills, allocates at stage C with an
  empty chain, and takes its credit from the entry counter, so it will be added there.

Decisions
=========

These rules were chosen while the models were written, or taken over from the RTL, and the RTL must follow them.

#. The tag write bypass forwards the whole word that stage C wrote (both ways and LRU), not only the bits under the
   write mask. The macro leaves every bit of a same-edge read undefined.
#. If the entry search is registered at stage T, stage C masks it with the entries' current unfilled bits and adds the
   entry that the lookup ahead allocated. If the search is done wholly in stage C from the entry flops, both rules hold
   by construction.
#. The entry is marked filled, and pending counts rise, at the edge that ends stage C. A pending count falls at the edge
   of its link write. The walk start reads these flops in the following cycle.
#. A chain is a stack. The link write takes a record from the free list, links it to the entry's head, sets ``last``
   when the chain was empty, and moves the head. An entry's empty flag is set when it is allocated. Lanes are served
   newest record first.
#. A record walked at one edge goes back to the free list with its record credit at the next edge, and can be written
   from the edge after that. The model confirms that the walk never reads a record at the edge at which it is written.
#. Walks follow each other without an idle cycle. The head of the next chain is read at the edge at which the last
   record of the previous chain enters the beat register, or at once when the walk is idle. The next chain may be that
   of any filled entry with no append pending, except the entry under walk and the entry being released. A stalled walk
   holds its read address, so the same record is read again.
#. The entry is released, its fill buffer freed and its entry credit returned at the edge after the record with
   ``last`` set enters the beat register. In the cycle between, the entry is still filled, so a lookup of its line does
   not merge into it, and an append to it is an error like an append to a chain under walk.
#. An error response marks the entry filled and installs nothing, so the next lookup of the line allocates a new entry
   and reads the line again.
#. A fabric reset returns every requested entry to waiting for its request and loses its beat. Entries whose beat was
   popped go on.
#. In A0 every filled entry has at least one record. B0 entries allocated by the probe have an empty chain and must be
   released without a walk when they are filled and their pending count is 0.

Counterexamples and testbench cases
===================================

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Rule removed (model, variant)
     - Failing sequence
     - Testbench case
   * - skip of filled entries (pipeline 5, design review DR2)
     - Line A allocates E0 and B allocates E1, and both fill. B is walked and released, C allocates E1, and its install
       evicts A. A lookup of A misses and merges into E0, which is filled but not yet walked, in the cycle that E0's walk
       starts. Its record is appended to a chain under walk.
     - ``+test=merge`` with ``tests/cases/dr2_three_lines.txt`` without its drains, while other chains keep the walk busy
   * - skip of filled entries (messages 1, pipeline 5)
     - Lookups wait on line A and A's read returns an error. The walk starts, and the next lookup of A misses and
       merges into the chain under walk.
     - ``+test=axi_error`` with groups on A before and after the error response
   * - mask of the search registered at T (pipeline 2)
     - Two lookups wait on A and A's read returns an error. A third lookup of A is in stage T while the fill is in stage
       C, and it merges into the entry that has just been filled.
     - ``+test=axi_error`` with a group on A in every cycle around the fill
   * - bypass of the allocation ahead (pipeline 3)
     - Two lookups of A in consecutive cycles each allocate an entry.
     - ``+test=merge`` with back-to-back groups on one missing line, which must give one AR
   * - tag write bypass (pipeline 1)
     - A lookup of A directly behind the install of A reads the tag word at the edge of the write.
     - ``+test=merge`` with a group on A in the cycle after the fill's hole
   * - pending count at walk start (messages 3, pipeline 4)
     - A fill returns before the first record of its entry is written, and the walk finds an empty chain.
     - ``+test=exhaust`` with all four banks appending and the shortest memory latency
   * - filled mark at install (messages 2)
     - The filled entry is never walked, and its lanes wait forever.
     - every run with misses
   * - start of the next chain only at the last record (messages 5, pipeline 6)
     - A has a chain of two records and B one. B's walk starts at the beat of A's first record, so A's second record is
       never read. A's walk then starts again at its head, which was already returned.
     - ``+test=walk_stream`` with chains of two and four records while other chains are ready, and
       ``+test=backpressure`` to stall the beat register inside a chain
   * - skip of the entry being released (messages 4, pipeline 7)
     - A's chain of two records is walked. At the edge after its last beat A's walk starts again, and it reads A's old
       head at the edge at which the link write gives that record to B's append.
     - ``+test=walk_stream`` with one record per chain, so that walks follow each other back to back
   * - skip of the entry under walk (pipeline 8)
     - A's chain has one record. A's walk starts again at the edge of that record's beat and serves its lane twice.
     - ``+test=walk_stream`` with one record per chain

The sequences above are the checker's shortest traces, given for the pipeline model where both models fail. With error
responses allowed, variant 5 of the pipeline model fails first on the error fill, and the three-line sequence of the
first row is its trace with ``ERROR_RESPONSES`` set to false. Each testbench case must check that every lane of every
group returns once with its own element and that the AR stream matches the reference model.

Reference model
===============

``model/glb_model.py`` models the cache at transaction level with the parameters of the specification: the bank hash
with its seed, the lowest-lane pick with merge and replay in each allocator cycle, hits with their LRU update, merges
into lines in flight, allocation and the AR line stream of each bank, fills with the LRU victim, error fills that
install nothing, and configuration packets in order. You replay a stimulus file with::

    python3 model/glb_model.py replay tests/cases/dr2_three_lines.txt

It prints the hit, merge and allocate counts and the AR lines of each bank. The fill timing is the one assumption it
adds. Fills install in the order of their AR requests within a bank, either a given number of allocator cycles after the
request (``--latency``) or only at a ``drain`` line of the stimulus and when the bank has no free entry. The counts of a
stimulus with a drain between the groups that share a set are therefore exact, and the others depend on the memory's
timing. The cases assume a memory in which every element holds its own word address (address bits 33 to 2).

``python3 model/glb_model.py cases tests/cases`` writes the project's cases, and ``--check`` compares them with the
generator.

=================== ==================================================================================================
Case                Content
=================== ==================================================================================================
dr2_three_lines     three lines in one set of bank 1, in the order of the design review sequence, AR stream A, B, C, A
conflict_free       groups on four consecutive aligned lines, which fall in four banks, first missing and then hitting
bank_conflict       eight lines of bank 0 in one group, eight allocator cycles
merge               eight back-to-back groups on the same four lines
exhaust             sixteen groups with every lane on its own line
=================== ==================================================================================================

The self-test (``python3 -m unittest discover -s model``) checks the hash against hand-computed values and the property
that four consecutive aligned lines fall in four banks, the pick, merge and replay of one group, the LRU victim, merges,
the entry limit, error fills, invalidate, the order of configuration packets, and that the cases match the generator.
It was seen to fail with the LRU update, the top hash bit, the merge and the in-flight search each removed.
