Register ring and register bank
-------------------------------

The configuration registers sit in a bank on clk_core and are reached over a
daisy-chained register ring on clk_ring. The ring node (`minerva_ring_node`,
clocked by clk_ring) parses the frames addressed to it and passes one access
at a time to the register bank (`minerva_registers`) through a four-phase
request/acknowledge crossing. The bank storage is clocked by a separate gated
clock (clk_registers), which opens for one cycle on each ring write and at
burst start. Only the handshake and the read data register run on the
always-on clock, and the bank draws almost no clock power in idle listen.

Ring words and frames
~~~~~~~~~~~~~~~~~~~~~

Each clk_ring cycle carries one ring word, made of `ring_in_valid` and 8 bits
of `ring_in_data`. A frame is a run of consecutive valid words, and frames are
separated by at least one idle cycle (`ring_in_valid` low). The first word of
a frame is its header.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - values
   * - [7:6]
     - command
     - 00 null, 01 write, 10 read request, 11 read fetch
   * - [5:4]
     - response
     - 00 from the master, 01 (done) or 10 (not ready) from the addressed node
   * - [3:0]
     - node id
     - parameter `NODE_ID` of the ring node, 4'h5 in this block

.. list-table:: Frames
   :header-rows: 1

   * - command
     - words
     - done means
   * - null
     - header
     - the crossing is free and the core is out of reset
   * - write
     - header, address, data
     - the write is posted and will be carried out
   * - read request
     - header, address
     - the read is started, and its data comes back in a later fetch
   * - read fetch
     - header, data slot
     - the data slot carries the result of the last read request

The address word holds the register address in [6:0]. Bit 7 is reserved,
the master sends 0, and the node ignores it.

The node forwards each word, valid or idle, to `ring_out_valid` and
`ring_out_data` with a fixed latency of one clk_ring cycle. It changes only
frames whose node id matches NODE_ID. In those it replaces the response field
of the header, and for a fetch answered done it replaces the data slot with
the read data. All other words, including the address and data words and the data
slot of a fetch answered not ready, passes unchanged. A response of 00 that
comes back to the master means that no node has that id. A frame longer than
its command needs is forwarded, and its extra words are ignored. A frame that
ends early starts no access, even if its header was answered done.

Responses
~~~~~~~~~

The node decides the response from the header alone, in the cycle the header
arrives, and the master retries a frame answered not ready. The node answers
a write, read request or null frame done when both of these hold, and not
ready otherwise:

- the crossing is free (no access of this node in the handshake), and
- the core is out of reset, as seen through the synchronizer in the node.

It answers a fetch done when a read result is held and the core is out of
reset. A read result is held from ring cycle n+4 of the read (see the
handshake table below) until the next read request is answered done, or until
either reset. A fetch answered not ready therefore means that the read is
still in the crossing or that a reset has discarded it. In the second case
the read request must be sent again.
Repeated fetches return the same data. Writes do not change the read result.

Handshake
~~~~~~~~~

The node loads the held write flag, address and write data registers only
from frames that it has answered done, and only while the crossing is free.
These registers have no reset. A reset of either side therefore cannot leave
a request with part of an access. `request` rises on the clk_ring edge that takes the
last word of an accepted frame (the data word of a write, the address word of
a read request).

In the core, `request` passes a two-flop synchronizer on clk_on_east. In the
first cycle that it is seen high, the core carries out the access and raises
`acknowledge`. A write opens the bank gate, and the bank register is written on
the next clk_core edge. A read loads the read data multiplexer output into the
read data register on the same edge as `acknowledge` rises. `acknowledge`
follows the synchronized request and falls one clk_core cycle after the core
sees `request` low.

In the node, `acknowledge` passes a two-flop synchronizer on clk_ring. When it
is seen high, the node lowers `request` and, for a read, loads the read data
register and marks the result held. When it is seen low again, the crossing
is free.

The handshake time follows from the synchronizers. Acknowledge rises at most
three clk_core periods after request (one for a first stage that misses the
edge or resolves late, one for the second stage and one for the acknowledge
register), and it falls at most three periods after request falls. Three
periods are 20.8 ns, well inside one clk_ring period of 41.7 ns. Each edge of
acknowledge is therefore taken by the first clk_ring edge after the request
edge that caused it, and the handshake takes a fixed number of ring cycles.
This holds as long as the two handshake paths together stay below about
19 ns, which the crossing constraints below ensure.

With the last word of an access in ring cycle n:

.. list-table:: Handshake in ring cycles
   :header-rows: 1

   * - ring cycle
     - event
   * - n
     - last word taken, `request` rises at the end of the cycle
   * - n+1
     - the core sees the request, the access is carried out and `acknowledge` rises
   * - n+1 to n+3
     - `request` high
   * - n+3
     - acknowledge seen high in the node, read data loaded at the end of the cycle
   * - n+4
     - `request` low, a read result is held (a fetch is answered done)
   * - n+4 to n+5
     - acknowledge falls and is synchronized
   * - n+6
     - the crossing is free, a header in this cycle is answered done

The crossing is busy for five ring cycles (n+1 to n+5, 208 ns) after the last
word of each access. For frames that start in ring cycle 0, the events fall
in these ring cycles:

.. list-table:: Access timing, header in ring cycle 0
   :header-rows: 1

   * - access
     - last word
     - bank written or read
     - fetch done from
     - next access done from
   * - write
     - 2
     - 3
     - (no change)
     - 8
   * - read request
     - 1
     - 2
     - 5
     - 7

Back-to-back accesses
~~~~~~~~~~~~~~~~~~~~~

A master that sends frames faster than the crossing can carry them gets not
ready for each access that arrives while the crossing is busy, and sends the
frame again. Nothing is dropped or overwritten, because a frame answered not
ready loads none of the held registers. For example, with a write in cycles 0
to 2, a second write in cycles 4 to 6 is answered not ready and is answered
done when it is sent again in cycles 8 to 10. The master can also poll with
null frames, which take one word and are answered done once the crossing is
free.

A read right after a write returns the value just written. The write is
carried out in the core in ring cycle 3, before the crossing is free again,
so a read request answered done at cycle 8 or later reads the new value.
Writes and reads reach the bank one at a time and in the order in which they
were answered done.

Register map
~~~~~~~~~~~~

Registers are 8 bits wide. Reserved bits and unmapped addresses read as 0,
and writes to them are ignored, as are writes to read-only registers. A write
to any address is still answered done and opens the bank gate once.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - bits
     - field
     - access
     - reset
   * - 0x00
     - ID
     - [7:0]
     - block identifier
     - ro
     - 0x4D
   * - 0x01
     - CONTROL
     - [1:0]
     - modulation (1 = 16-QAM, 2 = 64-QAM, 0 and 3 reserved)
     - rw
     - 0x02
   * - 0x02
     - TRAIN_LENGTH
     - [7:0]
     - training symbols N
     - rw
     - 0x40 (64)
   * - 0x03
     - TRAIN_PASSES
     - [2:0]
     - training passes
     - rw
     - 0x04
   * - 0x04
     - TIMING_THRESHOLD
     - [7:0]
     - timing threshold, compared as threshold << 4
     - rw
     - 0x80 (128)
   * - 0x05
     - STEP
     - [3:0], [7:4]
     - mu_ffe, mu_dfe
     - rw
     - 0xAA (10, 10)
   * - 0x06
     - PHASE_GAIN
     - [3:0], [7:4]
     - phase_kp, phase_ki
     - rw
     - 0xD6 (6, 13)
   * - 0x07
     - LLR_SCALE
     - [7:0]
     - LLR scale
     - rw
     - 0x08
   * - 0x08
     - STATUS
     - [7:0]
     - burst state and flags (see Status)
     - ro
     - 0x00
   * - 0x09
     - CFO0
     - [7:0]
     - cfo[7:0]
     - ro
     - 0x00
   * - 0x0A
     - CFO1
     - [7:0]
     - cfo[15:8]
     - ro
     - 0x00
   * - 0x0B
     - CFO2
     - [3:0]
     - cfo[19:16]
     - ro
     - 0x00
   * - 0x20 + 4j
     - FFE tap j, j = 0 to 15
     - [7:0]
     - real part [7:0]
     - rw
     - 0x00
   * - 0x21 + 4j
     -
     - [7:0]
     - real part [15:8]
     - rw
     - 0x00
   * - 0x22 + 4j
     -
     - [7:0]
     - imaginary part [7:0]
     - rw
     - 0x00
   * - 0x23 + 4j
     -
     - [7:0]
     - imaginary part [15:8]
     - rw
     - 0x00
   * - 0x60 + 4(k-1)
     - DFE tap k, k = 1 to 4
     - [7:0]
     - real [7:0], then real [15:8], imaginary [7:0], imaginary [15:8] at +1 to +3
     - rw
     - 0x00

The presets are 16-bit two's complement values, and the equalizer loads each
tap as preset << 2 (1.0 = 0x2000). All presets reset to zero, and training
starts from an empty equalizer. The reset values of the other registers are
the defaults given in the datapath specification (section Defaults). CFO is
the 20-bit two's complement carrier offset in units of 2^-20 turn per sample.
CFO is cleared at burst start and loaded when the estimate is ready, whether
or not timing is then found. STATUS and CFO are read live on the clk_core edge
that carries out the read. Because the three CFO bytes are separate reads,
CFO should be read between bursts.

The bank drives the presets to the equalizer as two flat vectors in address
order. The byte at 0x20 + i is `ffe_preset[8i+7:8i]`, and the byte at 0x60 + i
is `dfe_preset[8i+7:8i]`. The real part of FFE tap j is therefore
`ffe_preset[32j+15:32j]`, and its imaginary part `ffe_preset[32j+31:32j+16]`.

Configuration during a burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read returns the value last written, but the datapath uses active copies of
the scalar configuration (modulation, train_length, train_passes,
timing_threshold, mu_ffe, mu_dfe, phase_kp, phase_ki and llr_scale). The bank
loads the active copies from the registers when its gate opens at burst start.
With `burst_start` high in clk_core cycle b, the bank enable is high in cycle
b+1 and the active copies hold the new values from cycle b+2. A write carried
out on an earlier bank edge applies to this burst, and one carried out on that
edge or later applies from the next burst. Scalar configuration written during
a burst therefore does not change the burst in progress.

The presets are not copied. The equalizer loads its taps from the bank at
burst start. A preset write therefore applies to the next burst start after
the write. Each byte is one access, and a preset whose bytes are written across a
burst start is loaded with the bytes written up to then. Presets and scalars
are written between bursts to avoid this.

Resets
~~~~~~

Both resets are asserted asynchronously and released through two-flop reset
synchronizers, one in clk_core and two in clk_ring (the ring reset, and the
core reset as seen by the ring node). The ring node passes the core reset
through one more two-flop synchronizer before using it, which lets it drive
the responses and the handshake without a reset-domain crossing. In scan mode
the reset synchronizers are bypassed. The bank gate opens on the first
clk_core edge of a core reset and stays open while the reset is held, and the
bank clock runs during the reset.

Ring edge k below is the k-th rising clk_ring edge after the reset pin
changes, and ring cycle k lies between edges k and k+1. The word of ring
cycle k is therefore taken by the node on edge k+1. Everything moves one cycle later
when the pin changes inside the setup window of an edge.

rst_ring_n alone:

- While the node is in reset, `ring_out_valid` is low and `ring_out_data` is
  0. Words that reach the node are lost.
- `request` falls when the reset asserts. The held registers keep their
  values, so an access that the core has already seen is carried out whole,
  and one it has not seen is not carried out at all. A write whose data word
  was taken more than one ring cycle before the reset has always been carried
  out.
- The read result is discarded.
- The node leaves reset on edge 2 after rst_ring_n rises. The words of ring
  cycles 0 and 1 are lost, and the word of cycle 2 is the first forwarded.
- The node takes a header only after it has seen an idle cycle. A frame cut
  by the reset is therefore not parsed from its middle, and a header in
  cycle 2 passes with response 00. A header in cycle 3 is answered not ready
  while the synchronizers of the node fill and it checks that acknowledge is
  low.
- The first header that can be answered done is in ring cycle 4, after an
  idle cycle in cycle 2 or 3.

rst_core_n alone:

- The register bank, the active copies and the handshake return to their
  reset values at once. The ring keeps running, and words are forwarded with
  the usual latency.
- The node sees the core reset on edge 2 after rst_core_n falls. A header in
  ring cycle 0 or 1 can still be answered done. A write or read request
  answered then is not carried out, and a fetch answered then returns the
  result held before the reset. From ring cycle 2 on, all frames addressed
  to the node are answered not ready.
- `request` is low from edge 3 at the latest, and the read result is
  discarded.
- After rst_core_n rises, the core leaves reset on the second clk_core edge,
  and the node sees the core out of reset on ring edge 4. Headers in ring
  cycles 2 and 3 are answered not ready, and the first header answered done
  is in ring cycle 4. After the reset the core carries out no access that
  was answered before it, and all registers hold their reset values.

With both resets together, the outcome is that of both lists. The node answers done only
when it is out of reset itself and sees the core out of reset, in whichever
order the two resets end.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - rst_ring_n
     - one clk_ring period (41.7 ns)
     - Each ring flop gets a full reset. The handshake needs no more, because the synchronizers of the node resume two ring edges after the release, long after the core has dropped the acknowledge of a cut request (at most six clk_core periods).
   * - rst_core_n
     - four clk_ring periods (166.7 ns)
     - The node must drop `request` before the request synchronizer of the core leaves reset. The request is low at most three ring periods after rst_core_n falls, and the synchronizer samples it from the third clk_core edge after rst_core_n rises. The least length that works is therefore 3 x 41.67 - 2 x 6.94 = 111 ns. The fourth ring period covers the crossing wires and a late first stage.

A shorter rst_core_n can let a request that was answered before the reset
reach the core again after it, where it is carried out on top of the reset
values.

Crossing constraints
~~~~~~~~~~~~~~~~~~~~

The crossing has two synchronized signals and two groups of held data:

- `request` into the first stage of its synchronizer on clk_on_east, and
  `acknowledge` into the first stage of its synchronizer on clk_ring.
- The held write flag, address and write data from clk_ring into the core,
  read only while the synchronized request is high and stable for the whole
  access. The read data register from clk_core into the node, read only when
  the synchronized acknowledge is high.

Each of these paths needs a maximum delay of one clk_core period (6.944 ns).
The address and write data must settle within two clk_core periods after the
request edge that carries them, through the read multiplexer, and the two
handshake paths together must stay below 19 ns for the handshake time above.
