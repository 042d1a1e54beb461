#!/usr/bin/env python3
# ============================================================================
# gatun_sar_model.py
# Gatun-SAR reference model of segmentation and reassembly
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

PACKET_BYTES   = 4096
WINDOW_PACKETS = 128
HOLE_MASK_BITS = 32
BLOCK_LIMIT    = 4
PATHS          = 256
CONTEXT_ROWS   = 256

CUMULATIVE = 0
FINAL      = 1
NACK       = 2
NACK_LOSSY = 3

IDLE   = 0
ACTIVE = 1
DONE   = 2


# ----------------------------------------------------------------------------
# Segmentation
# ----------------------------------------------------------------------------

def last_packet(length):
    return (max(length, 1) - 1) >> 12


def segment(length, address, slot=0, queue_pair=0, message=0, generation=0):
    length = max(length, 1)
    base = address & ((1 << 52) - 1)
    last = last_packet(length)
    packets = []
    for index in range(last + 1):
        if index < last:
            length_minus_one = PACKET_BYTES - 1
        else:
            length_minus_one = (length - 1) & 0xFFF
        packets.append({
            "queue_pair": queue_pair,
            "message": message,
            "send_slot": slot,
            "packet": index,
            "last_packet": last,
            "length_minus_one": length_minus_one,
            "address": base + index * PACKET_BYTES,
            "generation": generation,
        })
    return packets


# ----------------------------------------------------------------------------
# Path picker
# ----------------------------------------------------------------------------

def group_paths(path_group):
    size_log2 = (path_group >> 8) & 0x7
    size = 1 << size_log2
    first = (path_group & 0xFF) & ~(size - 1)
    return list(range(first, first + size))


class PathPicker:

    def __init__(self, token_max=16):
        self.token_max = token_max
        self.enabled = [False] * PATHS
        self.eligible = [False] * PATHS
        self.tokens = [0] * PATHS
        self.sequence = [0] * PATHS
        self.pointer = 0

    def enable(self, paths):
        for path in paths:
            self.enabled[path] = True

    def refill(self, path):
        self.tokens[path] = self.token_max
        if self.enabled[path]:
            self.eligible[path] = True

    def strip(self, path):
        self.tokens[path] = 0
        self.eligible[path] = False

    # Rotating first-one from the pointer over the group; None means the
    # request waits.
    def pick(self, path_group):
        members = set(group_paths(path_group))
        for step in range(PATHS):
            path = (self.pointer + step) % PATHS
            if path in members and self.eligible[path] and self.enabled[path]:
                self.eligible[path] = False
                self.pointer = (path + 1) % PATHS
                sequence = self.sequence[path]
                self.sequence[path] = (sequence + 1) & 0xFFFFFFFF
                self.tokens[path] -= 1
                if self.tokens[path] > 0 and self.enabled[path]:
                    self.eligible[path] = True
                return path, sequence
        return None


# ----------------------------------------------------------------------------
# Loss inference
# ----------------------------------------------------------------------------

class LossInference:

    def __init__(self):
        self.expected = [0] * PATHS
        self.lossy = [False] * PATHS

    def observe(self, path, sequence):
        distance = (sequence - self.expected[path]) & 0xFFFFFFFF
        if distance >= 1 << 31:
            return False
        gap = distance != 0
        if gap:
            self.lossy[path] = True
        self.expected[path] = (sequence + 1) & 0xFFFFFFFF
        return gap


# ----------------------------------------------------------------------------
# Receive side
# ----------------------------------------------------------------------------

def entry(kind, slot, offset, mask, path, generation=0):
    return {"kind": kind, "send_slot": slot, "window_offset": offset,
            "hole_mask": mask, "path": path, "generation": generation & 1}


# Lossy flag for a header whose holes are not listed. Its offset is the
# packet index, as in the bank RTL.
def lossy_flag(header):
    return entry(NACK_LOSSY, header["send_slot"], header["packet"], 0,
                 header["path"], header["generation"])


class Context:

    def __init__(self):
        self.state = IDLE
        self.base = 0
        self.count = 0
        self.last = 0
        self.slot = 0
        self.generation = 0
        self.path = 0
        self.mark = False
        self.received = set()

    def open(self, header):
        self.state = ACTIVE
        self.base = 0
        self.count = 0
        self.last = header["last_packet"]
        self.slot = header["send_slot"]
        self.generation = header["generation"]
        self.path = header["path"]
        self.mark = False
        self.received = set()

    def hole_entries(self, kind, first, limit, path):
        entries = []
        for block in range(BLOCK_LIMIT):
            start = first + block * HOLE_MASK_BITS
            mask = 0
            for bit in range(HOLE_MASK_BITS):
                index = start + bit
                if index < limit and index not in self.received:
                    mask |= 1 << bit
            if mask:
                entries.append(entry(kind, self.slot, start, mask, path,
                                     self.generation))
        return entries


class Receiver:

    def __init__(self, banks=4, rx_enable=True):
        self.banks = banks
        self.rx_enable = rx_enable
        self.loss = LossInference()
        self.contexts = [Context() for _ in range(banks * CONTEXT_ROWS)]
        self.events = {"rx_packet": 0, "rx_dropped": 0, "rx_duplicate": 0,
                       "gap_detected": 0}

    def bank_of(self, context_index):
        return context_index % self.banks, context_index // self.banks

    # One RX header in arrival order; returns its ACK/NACK entries in order.
    def receive(self, header):
        self.events["rx_packet"] += 1
        if not self.rx_enable:
            self.events["rx_dropped"] += 1
            return []

        gap = self.loss.observe(header["path"], header["path_sequence"])
        if gap:
            self.events["gap_detected"] += 1
        flag = [lossy_flag(header)] if gap else []

        index = header["context_index"]
        if index >= len(self.contexts):
            self.events["rx_dropped"] += 1
            return flag

        context = self.contexts[index]
        same_slot = context.slot == header["send_slot"]
        step = (header["generation"] - context.generation) % 4

        # Idle, done with another slot, or next message of the slot
        if context.state == IDLE or (context.state == DONE
                                     and (not same_slot or step == 1)):
            context.open(header)
            return self.update(context, header, gap)

        # Open context of another message
        if not same_slot or step == 1:
            self.events["rx_dropped"] += 1
            return flag

        # Stale generation
        if step != 0:
            self.events["rx_duplicate"] += 1
            return flag

        # Probe of a completed message
        if context.state == DONE:
            self.events["rx_duplicate"] += 1
            context.path = header["path"]
            return flag + [entry(FINAL, context.slot, context.last, 0,
                                 context.path, context.generation)]

        return self.update(context, header, gap)

    def update(self, context, header, gap):
        packet = header["packet"]
        old_base = context.base
        entries = []

        if packet < context.base or packet in context.received:
            self.events["rx_duplicate"] += 1
            context.path = header["path"]
        elif packet >= context.base + WINDOW_PACKETS or packet > context.last:
            self.events["rx_dropped"] += 1
        else:
            context.received.add(packet)
            context.count += 1
            context.mark = False
            context.path = header["path"]
            while context.base in context.received:
                context.base += 1
            if context.count == context.last + 1:
                context.state = DONE

        # Lossy NACKs ahead of the ACK
        if gap and context.state == ACTIVE:
            limit = min(packet, context.last + 1)
            holes = context.hole_entries(NACK_LOSSY, context.base, limit, header["path"])
            if not holes:
                holes = [entry(NACK_LOSSY, context.slot, context.base, 0,
                               header["path"], context.generation)]
            entries.extend(holes)
        elif gap:
            entries.append(lossy_flag(header))

        if context.state == DONE:
            entries.append(entry(FINAL, context.slot, context.last, 0,
                                 context.path, context.generation))
        elif context.base // HOLE_MASK_BITS != old_base // HOLE_MASK_BITS:
            entries.append(entry(CUMULATIVE, context.slot, context.base, 0,
                                 context.path, context.generation))
        return entries

    # One sweep visit of a context.
    def sweep(self, context_index):
        context = self.contexts[context_index]
        if context.state != ACTIVE:
            return []
        if not context.mark:
            context.mark = True
            return []
        limit = min(context.last, context.base + WINDOW_PACKETS - 1) + 1
        return context.hole_entries(NACK, context.base, limit, context.path)


# ----------------------------------------------------------------------------
# Transmit side ACK/NACK handling
# ----------------------------------------------------------------------------

def retransmit_requests(nack, last):
    requests = []
    for bit in range(HOLE_MASK_BITS):
        index = nack["window_offset"] + bit
        if nack["hole_mask"] >> bit & 1 and index <= last:
            requests.append(index)
    return requests


class Sender:

    def __init__(self, slots=512, token_max=16):
        self.generation = [0] * slots
        self.last = [None] * slots
        self.acked_base = [0] * slots
        self.picker = PathPicker(token_max)
        self.events = {"send_completed": 0, "path_stripped": 0}

    def outstanding(self, slot):
        return self.last[slot] is not None

    # Lowest free slot, generation stepped. None means the send waits.
    def allocate(self, last):
        if None not in self.last:
            return None
        slot = self.last.index(None)
        self.generation[slot] = (self.generation[slot] + 1) % 4
        self.last[slot] = last
        self.acked_base[slot] = 0
        return slot

    # One inbound ACK/NACK, returning the packets to retransmit
    def dispatch(self, message):
        slot = message["send_slot"]
        if not self.outstanding(slot):
            return []
        if message["generation"] != self.generation[slot] & 1:
            return []

        kind = message["kind"]
        if kind == CUMULATIVE:
            self.acked_base[slot] = max(self.acked_base[slot], message["window_offset"])
            return []
        if kind == FINAL:
            self.last[slot] = None
            self.events["send_completed"] += 1
            return []

        if kind == NACK_LOSSY:
            self.picker.strip(message["path"])
            self.events["path_stripped"] += 1
        return retransmit_requests(message, self.last[slot])


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def header(context_index, slot, packet, last, path, sequence, generation=0):
    return {"context_index": context_index, "send_slot": slot, "packet": packet,
            "last_packet": last, "path": path, "path_sequence": sequence,
            "generation": generation}


def self_test():
    packets = segment(10000, 0x1000)
    assert [p["length_minus_one"] for p in packets] == [4095, 4095, 1807]

    picker = PathPicker(token_max=2)
    picker.enable(range(8, 12))
    for path in range(8, 12):
        picker.refill(path)
    order = [picker.pick((2 << 8) | 9)[0] for _ in range(6)]
    assert order == [8, 9, 10, 11, 8, 9], order

    receiver = Receiver()
    out = []
    for packet in range(3):
        out += receiver.receive(header(5, 7, packet, 2, 3, packet))
    assert out == [entry(FINAL, 7, 2, 0, 3)], out

    sender = Sender()
    slot = sender.allocate(0)
    reply = receiver.receive(header(6, slot, 0, 0, 3, 3, sender.generation[slot]))
    assert sender.dispatch(reply[0]) == [] and not sender.outstanding(slot)
    slot = sender.allocate(0)
    assert sender.dispatch(reply[0]) == [] and sender.outstanding(slot)
    return True


def main():
    parser = argparse.ArgumentParser(description="Gatun-SAR reference model")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        print("model self-test passed")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
