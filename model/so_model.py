#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# so_model.py
# Transaction-level reference model of Antshrike-SO
# -----------------------------------------------------------------------------

import argparse
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

ROB_DEPTH = 80
LINES = 128
MAX_LINES = 16
STREAMS = 4
L2_CREDITS = 16
LINE_BYTES = 64
ADDRESS_MASK = (1 << 48) - 1
COUNTER_MASK = (1 << 64) - 1
WRAP_BIT = 1 << 31

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

STATUS = 0x000
STREAM_PAGE = 0x100
STREAM_STRIDE = 0x40

BASE_LO = 0x00
BASE_HI = 0x04
SIZE = 0x08
WRITE_OFFSET = 0x0C
READ_OFFSET = 0x10
WRITTEN_LO = 0x14
WRITTEN_HI = 0x18
NEEDED_LO = 0x1C
NEEDED_HI = 0x20
COMMITTED = 0x24

OKAY = 0
SLVERR = 2


class ProtocolError(Exception):
    pass


def merge_bytes(old, data, strobe):
    merged = old
    for byte in range(4):
        if strobe & (1 << byte):
            mask = 0xFF << (8 * byte)
            merged = (merged & ~mask) | (data & mask)
    return merged & 0xFFFFFFFF


def lines_for(nbytes):
    return (nbytes + LINE_BYTES - 1) // LINE_BYTES


# -----------------------------------------------------------------------------
# Allocation rule
# -----------------------------------------------------------------------------

def allocate(size, write_offset, read_offset, nbytes):
    """Return (fits, new write offset) for offsets given as (wrap, byte offset)."""
    write_wrap, write_position = write_offset
    read_wrap, read_position = read_offset

    valid = size != 0 and write_position < size and read_position < size
    if write_wrap == read_wrap:
        free = size - (write_position - read_position)
    else:
        free = read_position - write_position
    fits = valid and free >= nbytes

    if not fits:
        return False, write_offset

    new_position = write_position + nbytes
    if new_position >= size:
        return True, (write_wrap ^ 1, new_position - size)
    return True, (write_wrap, new_position)


def encode_offset(offset):
    wrap, position = offset
    return (wrap << 31) | (position & 0x7FFFFFFC)


def decode_offset(value):
    return ((value >> 31) & 1, value & 0x7FFFFFFC)


# -----------------------------------------------------------------------------
# State
# -----------------------------------------------------------------------------

@dataclass
class Stream:
    base: int = 0
    size: int = 0
    write_offset: tuple = (0, 0)
    read_offset: tuple = (0, 0)
    written: int = 0
    needed: int = 0
    written_shadow: int = 0
    needed_shadow: int = 0
    committed: tuple = (0, 0)
    offset_writes: int = 0


@dataclass
class Primitive:
    tag: int
    stream: int
    data: bytes
    vertices: int


@dataclass
class Release:
    serial: int
    tag: int
    stream: int
    fits: bool
    vertices: int
    nbytes: int
    addresses: list = field(default_factory=list)
    values: bytes = b""
    end_offset: tuple = None
    offset_writes: int = 0


@dataclass
class Request:
    line_address: int
    data: dict
    stream: int

    def byte_enables(self):
        enables = 0
        for byte in self.data:
            enables |= 1 << byte
        return enables


class SoModel:
    def __init__(self):
        self.streams = [Stream() for _ in range(STREAMS)]
        self.memory = {}
        self.visible = {}
        self.byte_writes = {}
        self.in_flight = []
        self.releases = []
        self.tags_freed = []
        self.lines_freed = 0
        self.power_cycles = 0
        self._restart_tags()
        self.powered = True
        self._collisions = {}

    # -------------------------------------------------------------------------
    # Resets and power
    # -------------------------------------------------------------------------

    def _restart_tags(self):
        self.head = 0
        self.metadata = {}
        self.completed = {}

    def idle(self):
        return not self.metadata and not self.completed

    def reset_core(self):
        for stream in self.streams:
            stream.write_offset = (0, 0)
            stream.written = 0
            stream.needed = 0
            stream.committed = (0, 0)
            stream.offset_writes = 0
        self._restart_tags()

        # Requests in flight are dropped with the L2 link, so their primitives
        # never move COMMITTED and their bytes may or may not be in memory.
        self.in_flight = []
        self._collisions = {}
        self.powered = True

    def reset_axi(self):
        for stream in self.streams:
            stream.base = 0
            stream.size = 0
            stream.read_offset = (0, 0)
            stream.written_shadow = 0
            stream.needed_shadow = 0

    def power_down(self):
        if not self.idle():
            raise ProtocolError("power request with tags or lines outstanding")
        self.drain()
        self.powered = False

    def power_up(self):
        if self.powered:
            raise ProtocolError("restore without a power-down")
        self._restart_tags()
        self.powered = True
        self.power_cycles += 1

    def power_cycle(self):
        self.power_down()
        self.power_up()

    # -------------------------------------------------------------------------
    # AXI4-Lite registers
    # -------------------------------------------------------------------------

    def _decode(self, address):
        address &= 0xFFC
        if address == STATUS:
            return None, "status"
        if STREAM_PAGE <= address < STREAM_PAGE + STREAMS * STREAM_STRIDE:
            stream = (address - STREAM_PAGE) // STREAM_STRIDE
            register = (address - STREAM_PAGE) % STREAM_STRIDE
            if register <= COMMITTED:
                return stream, register
        return None, None

    def axi_read(self, address):
        stream_index, register = self._decode(address)
        if register is None:
            return 0, SLVERR
        if register == "status":
            active = 1 if self.powered else 0
            return active | ((1 - active) << 1), OKAY

        stream = self.streams[stream_index]
        if register == BASE_LO:
            return stream.base & 0xFFFFFFC0, OKAY
        if register == BASE_HI:
            return (stream.base >> 32) & 0xFFFF, OKAY
        if register == SIZE:
            return stream.size, OKAY
        if register == WRITE_OFFSET:
            return encode_offset(stream.write_offset), OKAY
        if register == READ_OFFSET:
            return encode_offset(stream.read_offset), OKAY
        if register == WRITTEN_LO:
            stream.written_shadow = stream.written >> 32
            return stream.written & 0xFFFFFFFF, OKAY
        if register == WRITTEN_HI:
            return stream.written_shadow, OKAY
        if register == NEEDED_LO:
            stream.needed_shadow = stream.needed >> 32
            return stream.needed & 0xFFFFFFFF, OKAY
        if register == NEEDED_HI:
            return stream.needed_shadow, OKAY
        return encode_offset(stream.committed), OKAY

    def axi_write(self, address, data, strobe=0xF, with_next_update=False):
        """Write a register. with_next_update makes the write land in the same
        clk cycle as the next allocator update of its stream."""
        stream_index, register = self._decode(address)
        if register is None:
            return SLVERR
        if register == "status":
            return OKAY
        if with_next_update:
            self._collisions.setdefault(stream_index, []).append((register, data, strobe))
            return OKAY
        self._write_register(self.streams[stream_index], register, data, strobe)
        return OKAY

    def _write_register(self, stream, register, data, strobe):
        if register == BASE_LO:
            value = merge_bytes(stream.base & 0xFFFFFFFF, data, strobe) & 0xFFFFFFC0
            stream.base = (stream.base & ~0xFFFFFFFF) | value
        elif register == BASE_HI:
            value = merge_bytes((stream.base >> 32) & 0xFFFF, data, strobe) & 0xFFFF
            stream.base = (value << 32) | (stream.base & 0xFFFFFFFF)
        elif register == SIZE:
            stream.size = merge_bytes(stream.size, data, strobe) & 0x7FFFFFC0
        elif register == WRITE_OFFSET:
            value = merge_bytes(encode_offset(stream.write_offset), data, strobe)
            stream.write_offset = decode_offset(value)
            stream.committed = stream.write_offset
            stream.offset_writes += 1
        elif register == READ_OFFSET:
            value = merge_bytes(encode_offset(stream.read_offset), data, strobe)
            stream.read_offset = decode_offset(value)
        elif register in (WRITTEN_LO, WRITTEN_HI):
            stream.written = self._write_half(stream.written, register == WRITTEN_HI, data, strobe)
        elif register in (NEEDED_LO, NEEDED_HI):
            stream.needed = self._write_half(stream.needed, register == NEEDED_HI, data, strobe)

    @staticmethod
    def _write_half(counter, high, data, strobe):
        shift = 32 if high else 0
        half = merge_bytes((counter >> shift) & 0xFFFFFFFF, data, strobe)
        return (counter & ~(0xFFFFFFFF << shift)) | (half << shift)

    # -------------------------------------------------------------------------
    # Emit and completion
    # -------------------------------------------------------------------------

    def emit(self, tag, stream, data, vertices):
        if not self.powered:
            raise ProtocolError("beat sent while VDD_SO is off")
        if not 0 <= tag < ROB_DEPTH:
            raise ProtocolError(f"tag {tag} out of range")
        if tag in self.metadata:
            raise ProtocolError(f"tag {tag} emitted twice")
        if not 0 <= stream < STREAMS:
            raise ProtocolError(f"stream {stream} out of range")
        if len(data) % 4 or not 4 <= len(data) <= LINE_BYTES * MAX_LINES:
            raise ProtocolError(f"primitive of {len(data)} bytes")
        if not 1 <= vertices <= 255:
            raise ProtocolError(f"{vertices} vertices")
        self.metadata[tag] = Primitive(tag, stream, bytes(data), vertices)
        self._release()

    def complete(self, first_tag, count, data_count):
        if not self.powered:
            raise ProtocolError("record sent while VDD_SO is off")
        if not 0 <= first_tag < ROB_DEPTH:
            raise ProtocolError(f"record tag {first_tag} out of range")
        if not 1 <= count <= ROB_DEPTH or not 0 <= data_count <= count:
            raise ProtocolError(f"record count {count}, data count {data_count}")
        for index in range(count):
            tag = (first_tag + index) % ROB_DEPTH
            if tag in self.completed:
                raise ProtocolError(f"tag {tag} completed twice")
            self.completed[tag] = index < data_count
        self._release()

    # -------------------------------------------------------------------------
    # Release, allocation and writing
    # -------------------------------------------------------------------------

    def _release(self):
        while self.head in self.completed:
            carries_data = self.completed[self.head]
            if carries_data and self.head not in self.metadata:
                return
            del self.completed[self.head]
            if carries_data:
                self._allocate(self.metadata.pop(self.head))
            elif self.head in self.metadata:
                raise ProtocolError(f"tag {self.head} emitted without data in its record")
            self.tags_freed.append(self.head)
            self.head = (self.head + 1) % ROB_DEPTH

    def _allocate(self, primitive):
        stream = self.streams[primitive.stream]
        nbytes = len(primitive.data)
        before_offset = stream.write_offset
        before_written = stream.written
        before_needed = stream.needed

        fits, new_offset = allocate(stream.size, stream.write_offset, stream.read_offset, nbytes)
        release = Release(len(self.releases), primitive.tag, primitive.stream, fits,
                          primitive.vertices, nbytes, offset_writes=stream.offset_writes)

        stream.needed = (stream.needed + primitive.vertices) & COUNTER_MASK
        if fits:
            stream.written = (stream.written + primitive.vertices) & COUNTER_MASK
            stream.write_offset = new_offset
            release.end_offset = new_offset
            position = before_offset[1]
            release.values = primitive.data
            for index, value in enumerate(primitive.data):
                address = (stream.base + (position + index) % stream.size) & ADDRESS_MASK
                release.addresses.append(address)
                self.memory[address] = value
                self.byte_writes.setdefault(address, []).append((release.serial, value))

        self.lines_freed += lines_for(nbytes)
        self.releases.append(release)
        if fits:
            self.in_flight.append(release)
        self._apply_collisions(primitive.stream, before_offset, before_written, before_needed)

    def _apply_collisions(self, stream_index, before_offset, before_written, before_needed):
        # The AXI write wins and the update of that register in this cycle is lost
        stream = self.streams[stream_index]
        for register, data, strobe in self._collisions.pop(stream_index, []):
            if register == WRITE_OFFSET:
                stream.write_offset = before_offset
            elif register in (WRITTEN_LO, WRITTEN_HI):
                shift = 32 if register == WRITTEN_HI else 0
                mask = 0xFFFFFFFF << shift
                stream.written = (stream.written & ~mask) | (before_written & mask)
            elif register in (NEEDED_LO, NEEDED_HI):
                shift = 32 if register == NEEDED_HI else 0
                mask = 0xFFFFFFFF << shift
                stream.needed = (stream.needed & ~mask) | (before_needed & mask)
            self._write_register(stream, register, data, strobe)

    # -------------------------------------------------------------------------
    # Credit returns and committed offsets
    # -------------------------------------------------------------------------

    def waiting(self, stream):
        """Written primitives of a stream whose last credit has not returned."""
        return [release for release in self.in_flight if release.stream == stream]

    def return_credits(self, stream, primitives=1):
        """Return the credit of the last request of the oldest waiting
        primitives of a stream. Requests of one stream are sent, and their
        credits return, in release order."""
        for _ in range(primitives):
            waiting = self.waiting(stream)
            if not waiting:
                raise ProtocolError(f"credit returned with no request of stream {stream} in flight")
            self._land(waiting[0])

    def drain(self):
        for release in list(self.in_flight):
            self._land(release)

    def _land(self, release):
        self.in_flight.remove(release)
        for address, value in zip(release.addresses, release.values):
            self.visible[address] = value

        # A WRITE_OFFSET write since the allocation cancels the update
        stream = self.streams[release.stream]
        if release.offset_writes == stream.offset_writes:
            stream.committed = release.end_offset

    # -------------------------------------------------------------------------
    # L2 requests
    # -------------------------------------------------------------------------

    def requests(self):
        """One legal set of requests: every primitive alone, one request per line."""
        result = []
        for release in self.releases:
            if not release.fits:
                continue
            current = None
            for address, value in zip(release.addresses, release.values):
                line_address = address & ~(LINE_BYTES - 1)
                if current is None or current.line_address != line_address or (address % LINE_BYTES) in current.data:
                    current = Request(line_address, {}, release.stream)
                    result.append(current)
                current.data[address % LINE_BYTES] = value
        return result

    def check_requests(self, requests):
        """Compare observed requests with the memory image and the order of
        writes to each byte. Returns a list of mismatches."""
        observed = {}
        for request in requests:
            if not request.data:
                return ["request without byte enables"]
            for byte, value in request.data.items():
                observed.setdefault(request.line_address + byte, []).append(value)

        expected = {address: [value for _, value in writes] for address, writes in self.byte_writes.items()}
        mismatches = []
        for address in sorted(set(observed) | set(expected)):
            if observed.get(address) != expected.get(address):
                mismatches.append(f"byte 0x{address:012x}: written {observed.get(address)}, "
                                  f"expected {expected.get(address)}")
        return mismatches

    # -------------------------------------------------------------------------
    # Summary
    # -------------------------------------------------------------------------

    def summary(self):
        lines = []
        lines.append(f"releases       {len(self.releases)}")
        lines.append(f"overflows      {sum(1 for release in self.releases if not release.fits)}")
        lines.append(f"tags freed     {len(self.tags_freed)}")
        lines.append(f"lines freed    {self.lines_freed}")
        lines.append(f"power cycles   {self.power_cycles}")
        lines.append(f"bytes in image {len(self.memory)}")
        lines.append(f"requests       {len(self.requests())} (each primitive alone)")
        for index, stream in enumerate(self.streams):
            wrap, position = stream.write_offset
            committed_wrap, committed_position = stream.committed
            lines.append(f"stream {index}  base 0x{stream.base:012x}  size {stream.size:6d}  "
                         f"write offset {wrap}:{position:<6d}  "
                         f"committed {committed_wrap}:{committed_position:<6d}  "
                         f"written {stream.written:5d}  needed {stream.needed:5d}")
        return "\n".join(lines)


# -----------------------------------------------------------------------------
# Front end
# -----------------------------------------------------------------------------

class FrontEnd:
    """Tag and line accounting of the front end, for examples and tests."""

    def __init__(self, model):
        self.model = model
        self.next_tag = 0
        self.free_tags = ROB_DEPTH
        self.free_lines = LINES
        self.serial = 0
        self._seen_tags = 0
        self._seen_lines = 0

    def restart(self):
        self.next_tag = 0
        self.free_tags = ROB_DEPTH
        self.free_lines = LINES
        self._seen_tags = len(self.model.tags_freed)
        self._seen_lines = self.model.lines_freed

    def collect(self):
        self.free_tags += len(self.model.tags_freed) - self._seen_tags
        self.free_lines += self.model.lines_freed - self._seen_lines
        self._seen_tags = len(self.model.tags_freed)
        self._seen_lines = self.model.lines_freed

    def pattern(self, nbytes):
        self.serial += 1
        return bytes((self.serial * 37 + index) & 0xFF for index in range(nbytes))

    def wave(self, primitives, reserved=None, most_lines=MAX_LINES):
        """Launch a wave of (stream, bytes, vertices) primitives and complete it."""
        self.collect()
        reserved = len(primitives) if reserved is None else reserved
        reserved_lines = reserved * most_lines
        if reserved > self.free_tags or reserved_lines > self.free_lines:
            raise ProtocolError("wave launched without free tags or lines")
        self.free_tags -= reserved
        self.free_lines -= reserved_lines

        first_tag = self.next_tag
        used_lines = 0
        for index, (stream, nbytes, vertices) in enumerate(primitives):
            tag = (first_tag + index) % ROB_DEPTH
            self.model.emit(tag, stream, self.pattern(nbytes), vertices)
            used_lines += lines_for(nbytes)
        self.model.complete(first_tag, reserved, len(primitives))

        self.free_lines += reserved_lines - used_lines
        self.next_tag = (first_tag + reserved) % ROB_DEPTH
        self.collect()
        return [(first_tag + index) % ROB_DEPTH for index in range(reserved)]

    def batched_wave(self, primitives, most_count, most_lines=MAX_LINES):
        """Reserve a wave whose figures exceed the tags or lines in batches,
        each completed by its own record. Returns the records as (first tag,
        count, data count)."""
        if len(primitives) > most_count:
            raise ProtocolError("wave exports more primitives than its declared count")
        remaining = list(primitives)
        need = most_count
        records = []

        while True:
            # Batch sized from what is free now, up to what the wave can still need
            self.collect()
            tags = min(self.free_tags, need)
            reserved_lines = min(self.free_lines, need * most_lines)
            if tags < 1 or reserved_lines < most_lines:
                raise ProtocolError("batch reserved without a free tag or the lines of one primitive")
            self.free_tags -= tags
            self.free_lines -= reserved_lines

            # Export until the tags are used or the lines fall below one primitive
            first_tag = self.next_tag
            data_count = 0
            used_lines = 0
            while remaining and data_count < tags and reserved_lines - used_lines >= most_lines:
                stream, nbytes, vertices = remaining.pop(0)
                if lines_for(nbytes) > most_lines:
                    raise ProtocolError(f"primitive of {nbytes} bytes beyond the declared lines")
                tag = (first_tag + data_count) % ROB_DEPTH
                self.model.emit(tag, stream, self.pattern(nbytes), vertices)
                data_count += 1
                used_lines += lines_for(nbytes)
            self.model.complete(first_tag, tags, data_count)
            records.append((first_tag, tags, data_count))

            # Unused lines go back with the record, unused tags with their release
            self.free_lines += reserved_lines - used_lines
            self.next_tag = (first_tag + tags) % ROB_DEPTH
            need -= data_count
            self.collect()
            if not remaining:
                return records

    def power_cycle(self):
        self.collect()
        if self.free_tags != ROB_DEPTH or self.free_lines != LINES:
            raise ProtocolError("power request with tags or lines outstanding")
        self.model.power_cycle()
        self.restart()


# -----------------------------------------------------------------------------
# Example
# -----------------------------------------------------------------------------

def configure(model, stream, base, size, write_offset=0, read_offset=0):
    page = STREAM_PAGE + STREAM_STRIDE * stream
    model.axi_write(page + BASE_LO, base & 0xFFFFFFFF)
    model.axi_write(page + BASE_HI, base >> 32)
    model.axi_write(page + SIZE, size)
    model.axi_write(page + WRITE_OFFSET, write_offset)
    model.axi_write(page + READ_OFFSET, read_offset)


def example():
    model = SoModel()
    front_end = FrontEnd(model)

    # Streams
    configure(model, 0, 0x0001_0000_0000, 4096)
    configure(model, 1, 0x0001_0001_0000, 4096, write_offset=16, read_offset=16)
    configure(model, 2, 0x0001_0002_0000, 256)

    # Waves
    for round_index in range(10):
        front_end.wave([(0, 32, 3), (1, 32, 3), (2, 96, 8), (3, 64, 4)], reserved=6, most_lines=2)
        if round_index == 4:
            front_end.power_cycle()

    model.drain()
    mismatches = model.check_requests(model.requests())
    print(model.summary())
    print(f"request check  {'pass' if not mismatches else 'fail'}")
    return 0 if not mismatches else 1


def main():
    parser = argparse.ArgumentParser(description="Run the built-in example of the Antshrike-SO model")
    parser.parse_args()
    return example()


if __name__ == "__main__":
    raise SystemExit(main())
