Minerva-DEM interface
=====================

Minerva-DEM takes I/Q samples from the RF front end on its west edge and
delivers 5-bit LLR words to the decoder on its east edge. The link layer
enables and aborts bursts on the east edge, and the configuration and status
registers are reached over the register ring on the north edge.

Every port except the clocks, resets and scan pins is synchronous to
clk_core or clk_ring and has a register next to its pin. Cycles are counted
in rising edges of clk_core at the pins. "Sampled at edge t" means that the
pin register takes the value at edge t, and "from edge t" means from the
clock-to-output delay after edge t.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - external delay (ns)
   * - clk_core
     - in
     - 1
     - 6.944 ns period (144 MHz)
     -
   * - clk_ring
     - in
     - 1
     - 41.666 ns period (24 MHz), asynchronous to clk_core
     -
   * - rst_core_n, rst_ring_n
     - in
     - 1 each
     - asynchronous assertion, see Resets
     -
   * - sample_i, sample_q
     - in
     - 10 each
     - clk_core
     - input 0.0 to 3.1
   * - sample_gain
     - in
     - 4
     - clk_core
     - input 0.0 to 3.1
   * - sample_valid, sample_burst_start
     - in
     - 1 each
     - clk_core
     - input 0.0 to 3.1
   * - llr_data
     - out
     - 30
     - clk_core
     - output 0.0 to 3.5
   * - llr_mod
     - out
     - 2
     - clk_core
     - output 0.0 to 3.5
   * - llr_valid
     - out
     - 1
     - clk_core
     - output 0.0 to 3.5
   * - llr_ready
     - in
     - 1
     - clk_core
     - input 0.0 to 3.5
   * - link_enable, link_abort
     - in
     - 1 each
     - clk_core
     - input 0.0 to 3.8
   * - ring_in_valid, ring_in_data
     - in
     - 1, 8
     - clk_ring
     - input 0.0 to 20.0
   * - ring_out_valid, ring_out_data
     - out
     - 1, 8
     - clk_ring
     - output 0.0 to 20.0
   * - scan_clk
     - in
     - 1
     - 40 ns period (25 MHz), shift only
     -
   * - scan_mode, scan_enable
     - in
     - 1 each
     - static in each mode
     -
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan_clk
     -

External delays count from the mean clock arrival at the port registers. In
functional mode scan_mode and scan_enable are 0. In shift mode both are 1,
scan_clk drives all flops, and all clock gates are held open. The eight scan
chains are stitched after placement, and scan_out is driven low until then.

Sample port
-----------

The front end presents one sample at a time on sample_i, sample_q (10-bit two's
complement) and sample_gain (gain index), with sample_valid high for one cycle.
During a burst sample_valid is high at every 36th edge, because clk_core is 36
times the sample clock. After the last sample of a burst, sample_valid must
stay low for 72 edges, unless link_abort ends the burst. Only then may samples
come at the same rate. sample_burst_start is read only at an edge that samples
sample_valid, and marks that sample as sample 0 of a burst. It must come on one
of the first 16 samples of the preamble.

The port takes the sample into its input register at that edge and holds it
until the next valid sample, so the gated units can take it late. There is no
back-pressure on this port. Samples outside a burst are held and dropped.

Acquisition works on the samples from sample 0 on. The datapath
specification gives how the symbol timing is found (section Symbol timing)
and how the samples from then on pair into training and payload symbols
(section Burst behaviour). N below is TRAIN_LENGTH, and this note counts
symbol k of the burst as training symbol k for k < N and as payload symbol
k - N for k >= N.

Burst flow
----------

A burst passes through six states. Only the state in STATUS[2:0] and the
LLR words show them at the ports. The gates shown are those of the clock
regions, which set the idle-listen power.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - work
     - gates open
     - left when
   * - Idle listen
     - 0
     - wait for an accepted burst start
     - none
     - burst start accepted
   * - Acquire
     - 1
     - symbol timing and carrier offset
     - acquisition (and the datapath for the preset load in the first cycle)
     - timing found, acquisition timeout, or 72 cycles without a sample
   * - Train
     - 2
     - capture from training symbol 0, N training symbols replayed TRAIN_PASSES times
     - symbol buffer, equalizer, demapper, LLR buffer
     - last training symbol of the last pass read (with TRAIN_PASSES = 0, the last step over the training symbols), or burst end before N symbols are stored
   * - Replay
     - 3
     - payload symbols read from the backlog, one each replay interval
     - as Train
     - backlog read, or burst end with nothing left
   * - Track
     - 4
     - each new symbol read right after it is stored
     - as Train
     - a symbol waits (LLR buffer without room), or burst end with nothing left
   * - Drain
     - 5
     - the last LLR words leave for the east port
     - LLR buffer while it holds words
     - LLR buffer empty, or burst start accepted

Burst start
~~~~~~~~~~~

A sample with sample_burst_start, sampled at edge t, starts a burst when all
of these hold at edge t:

- link_enable is sampled high,
- link_abort is sampled low, and
- the state is Idle listen or Drain.

The state is Acquire from edge t+1. The scalar configuration is copied and the
presets are loaded at this burst start (see Configuration during a burst), and
STATUS bits 3 to 7 are cleared. A flagged sample that does not start a burst
sets STATUS bit 7 and is otherwise an ordinary sample. In Drain, the words
of the previous burst still in the LLR buffer leave the east port ahead of
the new burst's words.

Acquisition fails when it reaches the timeout sample of the datapath
specification (section Symbol timing), or when sample_valid is absent for 72
consecutive edges. The state then passes through Drain to Idle listen, and
STATUS bit 4 is set. After a failure on missing samples, with the last sample
at edge L, the state is Drain from edge L+73, and a burst start can be sampled
at edge L+73 or later.

Training passes
~~~~~~~~~~~~~~~

When timing is found the state is Train, and the symbols from training
symbol 0 on are stored. Once N symbols are stored, the N training symbols are
replayed TRAIN_PASSES times, one symbol every replay interval (4 cycles). Each
pass starts again at symbol 0 with the reference sequence restarted. The
first training read takes the read slot right after the capture write of
symbol N-1. The payload symbols follow in the order that the datapath
specification gives (section Burst behaviour), which also covers
TRAIN_LENGTH = 0 and a burst that ends before N symbols are stored.

With TRAIN_PASSES = 0 there is no training. The read pointer still steps
over the N training symbols, one replay interval each, with no symbol passed
on. The steps take the read slots from the one right after the capture write
of symbol N-1, so the first payload read comes N replay intervals after that
slot, and the equalizer works from the presets.

Replay and Track
~~~~~~~~~~~~~~~~

A payload symbol is read only when the LLR buffer has room for its word and
for the word of every payload symbol already in flight. The state after each
read slot is Track if no stored symbol is left unread, and Replay otherwise.
In Track each symbol is read in the cycle after it is stored, which gives the
live latency below. When the LLR buffer fills (llr_ready low), symbols wait in
the symbol buffer and the state returns to Replay.

Burst end and Drain
~~~~~~~~~~~~~~~~~~~

After timing is found, the burst has ended when sample_valid is absent for 72
consecutive edges. With the last sample sampled at edge L, that is edges L+1
to L+72. Samples sampled from edge L+73 on are not stored. Train and Replay
go on after the end until every stored symbol has been read.

The state is Drain once the burst has ended, all stored symbols have been
read, the last LLR word has been written into the LLR buffer and no symbol
has been read for eight replay intervals (32 cycles). A burst that is in
Track at its end is in Drain from edge L+74, and the next burst start can be
sampled at edge L+74 or later.
A burst with a backlog reaches Drain about 4 cycles per waiting symbol later
(with room in the LLR buffer). Drain ends as soon as the LLR buffer is empty.
Words still in the east port then wait there for llr_ready.

Status
~~~~~~

STATUS (register 0x08) is read live. Its reset value is 0x00.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - set
     - cleared
   * - [2:0]
     - state code (table above)
     - follows the state
     -
   * - [3]
     - timing found
     - timing found in this burst, set only if timing found comes before link_abort is sampled high. With link_abort sampled while sample p+1 is held (p is the peak of the datapath specification, section Symbol timing), it may be either.
     - burst start
   * - [4]
     - acquisition failed
     - timeout, or 72 cycles without a sample in Acquire
     - burst start
   * - [5]
     - overflow
     - first symbol dropped
     - burst start
   * - [6]
     - aborted
     - link_abort taken, in any state
     - burst start
   * - [7]
     - burst start ignored
     - a flagged sample that did not start a burst
     - burst start

LLR port
--------

Each LLR word is one transfer on llr_data, with its modulation on llr_mod
(1 for 16-QAM, 2 for 64-QAM). A word is transferred at a rising edge at
which llr_valid and llr_ready are both high.

- While llr_valid is high and no transfer takes place, llr_valid, llr_data and
  llr_mod hold.
- llr_valid rises for the first word in the east port whatever llr_ready
  does. llr_ready may change in any cycle.
- Words leave in the order of the model stream, none lost and none
  repeated, under any pattern of llr_ready.

The LLR format and the layout of the word are given in the datapath
specification (sections Word formats and Demapper). The modulation values 0
and 3 are reserved. CONTROL stores and reads back whatever is written, but
the words of a burst configured with a reserved value are not defined.

The east port holds an output register, which drives the pins, and a
two-entry skid buffer behind it. llr_ready goes straight to the output
register and the skid buffer, which advance at each transfer. A registered
copy of llr_ready throttles the reads from the LLR buffer, and the port counts
the words in flight from the SRAM to avoid having more words coming than room
for them. While llr_ready was low in the previous cycle, the port reads only
while it holds no word and has none in flight. The port therefore holds one
word when llr_ready has been low since it was last empty, and up to three
when llr_ready falls during a stream.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - condition
   * - live latency
     - 13 + R cycles (17 at 4 lanes)
     - In Track with the LLR buffer empty and llr_ready high, the word of a symbol whose second sample is sampled at edge E is in the output register (llr_valid high) from edge E+13+R, with R = ceil(16 / MAC_LANES) of the datapath specification (section Pipeline)
   * - replay rate
     - one symbol every 4 cycles
     - In Replay with room in the LLR buffer, one LLR word every 4 cycles goes into the LLR buffer, and one every 4 cycles leaves the port while llr_ready is high
   * - port rate
     - 3 words every 4 cycles
     - LLR buffer backlog, llr_ready high
   * - LLR buffer
     - 512 words
     -
   * - symbol buffer
     - 1,024 symbols
     -

The DFE and LMS latencies of the datapath specification (section Pipeline)
are internal. They show only in the LLR words, which match the model bit for
bit.

.. include:: registers.rst

Collisions
----------

Where two requests can meet on one resource, the outcome is fixed as below.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - symbol capture and replay read on one symbol buffer bank
     - They do not meet. A replay read is issued in the first cycle of a replay interval and a capture write in the last, with the interval counter aligned to the sample pairs (72 cycles are 18 intervals).
   * - LLR buffer write and east port read on one LLR bank in one cycle
     - The write proceeds and the read waits one cycle. Writes are at least 4 cycles apart, which limits a read to one wait and loses no word.
   * - LLR buffer full
     - No payload read is issued without room for its word. Symbols wait in the symbol buffer, and the state is Replay until room returns.
   * - symbol buffer full
     - See Overflow below.
   * - register write during a burst
     - Scalars and presets apply from the next burst start (see Configuration during a burst). A write that meets the burst-start load applies either to this burst or to the next (the order is free), one register at a time.
   * - STATUS or CFO read during a burst
     - the value on the clk_core edge of the read
   * - link_abort sampled high in any state
     - see Abort
   * - link_abort and a burst start sampled at the same edge
     - the abort is taken and the burst does not start (STATUS bit 7 is set)
   * - link_enable sampled low with a burst start
     - the burst does not start (STATUS bit 7 is set)
   * - link_enable low in Acquire, Train, Replay or Track
     - no effect, and the burst runs to its end
   * - link_enable low in Drain
     - Drain goes on, and a burst start is not accepted
   * - burst start in Acquire, Train, Replay or Track
     - ignored (STATUS bit 7 is set), and the sample is an ordinary sample of the running burst
   * - burst start in Drain
     - accepted, as in Idle listen
   * - peak decided while sample 160 is processed
     - the timeout is given
   * - timing found and link_abort
     - the abort wins

Overflow
~~~~~~~~

The symbol buffer holds 1,024 symbols. A symbol that arrives while 1,024
stored symbols wait to be read is dropped, and so are all later symbols of
the burst. STATUS bit 5 is set. The burst goes on with the symbols already
stored, and it then ends as usual. Its LLR words are a prefix of the words
that it would have given without overflow.

With llr_ready low from the start of a burst, the LLR buffer fills with 512
words and the east port holds one more (see LLR port). The replay pointer then
stops at payload symbol 513 (512 plus the word in the east port), and capture
stops when payload symbol 1,537 would be stored. Payload symbols 0 to 1,536
are stored and get their words, and the prefix is 1,537 words.

Abort
~~~~~

link_abort is a level. For each edge a at which it is sampled high:

- from edge a+1 the state is Idle listen, and nothing more is stored or read,
- the pipeline, the LLR buffer and the east port are emptied at edge a+2,
  with their clocks open for that edge,
- a word can still be transferred at edges a+1 and a+2, and llr_valid is low
  from edge a+2 until the next burst's first word,
- STATUS bit 6 is set.

The words that left the port before the abort are a prefix of the burst's
stream. A burst start sampled at edge a+1 or later, with link_abort low, is
accepted.

Resets
------

The reset synchronizers and the minimum low time of each reset are given in
the register ring section (subsection Resets, table Minimum reset lengths).
The core side needs no clock edge while rst_core_n is low, because all
control registers, valid bits and pointers of the core are reset
asynchronously, and the SRAM contents need no reset.

rst_core_n alone:

- llr_valid falls at once and stays low. Words in the LLR buffer and the east
  port are lost.
- The burst in progress is dropped, and the state is Idle listen. STATUS is
  0x00, and the registers return to their reset values.
- Edges of sample_valid, link_enable, link_abort and llr_ready are ignored
  from the assertion until the core leaves reset.
- The core leaves reset at the second rising edge of clk_core after
  rst_core_n rises. The third edge is the first at which the pins are
  sampled, so a burst start sampled there is accepted.
- The ring keeps forwarding and answers accesses to the bank as not ready
  (see the register ring section, subsection Resets).

rst_ring_n alone:

- The core keeps running. A burst in progress, the LLR port and the register
  values are not affected.
- The ring side behaves as the register ring section gives (subsection
  Resets).

With both resets together, the outcome is that of both lists.

No port takes a transfer while the logic behind it is in reset. For the
core this follows from the rst_core_n list above, and for the ring node from
the rst_ring_n list of the register ring section.
