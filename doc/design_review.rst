=========================
Gatun-SAR design review
=========================

Each finding of the plan review (DR), of the protocol models (M, P), of
a second review of the plan (SR) and of the review of the four-bank
derivative (DV) is listed below with its fix in the Gatun-SAR
specification and the testbench or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Sends to two peers sprayed over one path make the sequence jump at
       each receiver, which then flags a gap with nothing lost and strips
       every path within a few hundred picks.
     - High
     - A path is one route to one peer. Each send carries its peer's path
       group, the pick is masked to that group, and the send table keeps
       the group for retransmits.
     - ``workload`` (three peers interleaved, no NACK and no strip allowed)
   * - DR-2
     - A final ACK for send slot 5 cannot say which of two peers holding a
       slot 5 it belongs to, so one peer frees a slot with holes and the
       other leaks its slot.
     - High
     - Every ACK/NACK carries a path of the message's peer (the flagged
       path for a lossy NACK, else the last arrival path, which the context
       stores for sweep NACKs).
     - ``loss`` and ``sweep`` (every ACK/NACK path checked against its
       peer)
   * - DR-3
     - A packet read on the edge that the previous packet's write-back
       takes collides on the single port and drops the bank to one packet
       every three cycles, so three banks have no margin.
     - High
     - Write-back three edges after the read, reads and writes on opposite
       edge parities, one read every two edges, same-row bypass for the
       packet in between, sweep in idle slots.
     - ``bank_conflict`` and the pipeline model
   * - DR-4
     - Headers with sequences 100 and 101 on one path on consecutive cycles
       both read expected 100, so the second flags a false gap and strips
       the path.
     - High
     - Loss inference runs in arrival order ahead of the bank FIFOs, writes
       the expected sequence in R1 and forwards it to the next header on
       the same path.
     - ``reorder`` (model case P2)
   * - DR-5
     - A strip written while the stripped path is between its table read
       and its write-back is overwritten by the write-back, which also
       re-arms the path, and a refill is lost the same way.
     - Medium
     - T3 owns the write port. Strip and refill of a path in T1 to T3 merge
       into its T3 write, strip winning, and never re-arm a path in flight.
     - ``strip`` (strip and refill in each of T1, T2 and T3)
   * - DR-6
     - With holes at packets 5, 45 and 85 and a gap flagged by packet 100,
       one 32-bit hole mask cannot name every older hole at once.
     - High
     - Up to four NACK entries per gap, one per 32-packet block with holes,
       nearest the base first, on consecutive cycles, the first within 8
       cycles. The sweep NACK does the same.
     - ``loss`` (three blocks with holes, first-entry latency)
   * - DR-7
     - A message of 16,777,215 bytes has 4,096 packets, which a 12-bit
       count stores as 0, so its tail is never NACKed and its slot never
       frees.
     - High
     - The last packet index (0 to 4,095) travels in the packet descriptor,
       the RX header and the context, the packet length minus one in 12
       bits, and the received count has 13 bits.
     - ``window`` (maximum-length message, and one with its last packet
       lost)
   * - DR-8
     - After a fabric reset alone, the core sees the request toggle change,
       replays the last write and answers the next access at once with
       stale data.
     - High
     - Four-phase handshake, each reset synchronized into the other domain,
       both halves held idle while either reset is active, ERROR while the
       core is in reset.
     - ``core_reset`` and ``fabric_reset`` (reset in mid-access, access in
       the first cycle after each reset)
   * - DR-9
     - A one-packet message whose only packet is lost opens no context, so
       no ACK or NACK ever names its slot, and all 512 slots leak within a
       second at 1e-6 loss.
     - High
     - Slot ages beside the free-slot bitmap. A slot that hears nothing for
       the programmed number of intervals sends its last packet as a
       probe, and a completed message answers a probe with its final ACK
       again.
     - ``total_loss``
   * - DR-10
     - A core reset in mid-traffic leaves an active send's flip-flops valid
       behind a closed clock gate, so after the reset two messages share
       one slot and the four-state simulation shows them unknown.
     - High
     - Every clock gate is forced open while its domain is in reset, inside
       ``sar_clock_gate``.
     - ``core_reset`` and the four-state reset simulation
   * - DR-11
     - With 14 um pin keep-outs the south-east leg has 52 um of height, so
       its seven macros need 152 um of width against 132 um, and split
       banks make bank loops span 150 to 190 um.
     - High
     - Each bank is one column in the west leg, bitmap on the pin-free south
       edge and context above it. Loss tables and the in queue stand behind
       the ``rx_`` and ``ai_`` pins. The south-east leg keeps the picker,
       its tables, the ACK generator and the out queue.
     - Floorplan runs to legal macro placement at NUM_BANKS 3 and 6, and
       placed timing of every bank loop
   * - M1
     - A message on a reused send slot is sent to the context of the
       slot's completed message. Its first packet, or a late probe of the
       earlier message, is taken as a duplicate and answered with the final
       ACK, which frees the slot before the new message is received.
     - High
     - Two-bit send-slot generation in the packet descriptor, the RX header
       and the context, and bit 0 in every ACK/NACK. The receiver takes the
       same generation as its own message, one ahead as the next and two or
       three ahead as stale. The sender drops an ACK/NACK of another
       generation. A one-bit generation fails (cases M2 and M3).
     - ``total_loss`` (cases M1 to M3)
   * - P1
     - Packets to rows X, Y, X of one bank read on consecutive edges. The
       third reads the macro before the first one's write-back and misses
       the bypass, which holds only the second result, so the first bit is
       lost. A sweep read between two packets of one row does the same.
     - High
     - A bank reads at most once every second edge and never on a
       write-back edge, for packets and sweeps alike.
     - ``bank_conflict`` (case P1) and the pipeline model
   * - M4
     - A send stops at its window edge after its first packets are all
       lost. No context is open, so the sweep has nothing to visit and no
       NACK is ever sent.
     - Medium
     - Slot ages run while the send is active. The probe carries the last
       packet, which the receiver drops outside its window, but the drop
       opens the context, and the sweep then sends NACKs for the holes.
     - ``window`` (case M4)
   * - SR-1
     - Slot 5 completes message A, but its final ACK is delayed. The slot
       probes, the first final ACK frees it, message B takes it, and the
       probe's repeated final ACK, which names only slot 5, then frees B
       with packets outstanding.
     - High
     - Already handled by the fix of M1. The repeated final ACK carries
       A's generation bit, which differs from B's, so the sender drops it.
       The fix rests on the condition that nothing of generation g is in
       flight once generation g + 2 of the slot starts.
     - ``total_loss`` (case M1, final ACK and probes held back) and the
       model test of the late final ACK
   * - SR-2
     - A context that completed A from slot 5 is given to B from the same
       reused slot. B's first arrival, of any packet index, looks like a
       probe of A, or a late probe of A reopens the context.
     - High
     - Already handled by the generation step at the bank: one ahead
       opens the context for the next message, equal is a probe, two or
       three ahead is stale and changes nothing. A context index belongs to
       one peer's slot while the binding lasts.
     - ``total_loss`` (case M1, third part: packet 0 lost, the context
       opened by packet 1, then the late probes) and the model test of the
       reused context
   * - SR-3
     - A 300-packet message loses packets 0 to 127. Its probe, packet 299,
       lies outside the window of an unopened context and is dropped, so
       the send never finishes.
     - High
     - Already handled by the fix of M4. The dropped probe still opens the
       context, and the context sweep then NACKs the first window.
     - ``window`` (case M4, now with 300 packets, the probe beyond the
       window) and the model test with 300 packets
   * - SR-4
     - Rows X, Y, X read on three consecutive edges, or a sweep read
       between two packets of one row, miss the bypass and lose an update.
     - High
     - Already handled as P1: one read every second edge, sweeps included.
     - ``bank_conflict`` (case P1) and the pipeline model, which has two
       rows and the sweep
   * - SR-5
     - A gap revealed by packet 0 of another message finds no older hole,
       so no NACK carries the lossy path and the sender keeps using it.
     - Medium
     - Already handled. A gap with no hole to list sends one NACK with
       lossy path and an empty mask, which strips the path and requests no
       retransmit.
     - ``loss`` (case SR-5) and the model test of the lossy path
   * - SR-6
     - Arrivals 11, 10, 12 on a path expecting 10. If the late packet 10
       wrote its sequence plus one, packet 12 would flag a false gap.
     - High
     - Already handled. Loss inference takes the signed 32-bit difference,
       and a late packet leaves the expected sequence as it is and flags no
       gap, also when forwarded.
     - ``reorder`` (case SR-6) and the model test of the late packet
   * - DV-1
     - The wrapper ``gatun_sar_4bank`` puts ``u_core.`` in front of every
       cell, so the crossing exceptions of both SDCs and of the sign-off
       configuration match nothing, the request synchronizer gets a 500 ps
       setup check, and the unit scripts put every register in one unit.
     - High
     - The core's instance path comes from one variable, empty at three
       banks: ``CORE_PATH`` in the SDCs and the layout flow, ``core_path``
       in the sign-off configurations (passed to the SDCs by the modes'
       vars), and ``--core-path`` in the unit scripts.
     - The derivative's ``check-placed`` (no constraint that matches
       nothing) and ``signoff run --early`` in CI, its sdc and crossings
       checks, and the unchanged three-bank DEF (``check-release``)
   * - DV-2
     - The bench's model is fixed at three banks while the derivative has
       four, so the one-bank contexts of ``bank_conflict`` land in two
       banks, contexts 768 to 1,023 are never used, and the overload case
       exists only by chance at seed 3.
     - High
     - The defines ``BENCH_BANKS`` and ``BENCH_TOP`` set the bench's bank
       count and top. The model, context walk, conflict and loopback cases
       follow the count, and ``bank_conflict`` carries an overload of one
       bank at 5/8 of the headers for 150 headers.
     - All twelve runs at three and four banks, the walk over every
       context, and the overload rate (0.852 headers per cycle at both
       counts)
   * - DV-3
     - CI names only the three-bank configuration, so an edit that names
       an instance only that level has passes every landing.
     - Medium
     - CI runs the derivative's ``lock``, ``design`` and ``bench``, places
       it with its floorplan, constraint and supply checks, proves its
       placed netlist and runs ``signoff run --early`` on it, beside the
       three-bank steps.
     - CI's step list (``scripts/ci_steps.sh``)
   * - DV-4
     - A shared-script edit made for the derivative could change the
       three-bank layout under its released name, and sign-off's record check
       would accept it within 2%.
     - High
     - ``make signoff`` and ``make`` rebuild ``gatun_sar`` and compare its
       final DEF with the SHA-256 of its current release
       (``check-release``), and fail on any difference. A change that
       moves that DEF is a new release with a new checksum.
     - ``check-release`` on every rebuild of this work (last in the
       release runs ``so_rel13``), and its bad case ``release_def`` in CI
   * - DV-5
     - Firmware written for 1,024 contexts loses every header to contexts
       768 to 1,023 on a three-bank chip, and both levels read the same ID.
     - High
     - ``STATUS[5:4]`` gives the number of banks beyond three, 0 at three
       banks as the bits read before, so the released netlist is unchanged.
     - ``ahb`` and every ``STATUS`` read of the bench at both counts, and
       the unchanged three-bank DEF
