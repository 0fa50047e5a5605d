# -----------------------------------------------------------------------------
# test_so_model.py
# Rules of the Antshrike-SO reference model
# -----------------------------------------------------------------------------

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import so_model  # noqa: E402
from so_model import FrontEnd, ProtocolError, SoModel, configure  # noqa: E402

PAGE = so_model.STREAM_PAGE
BASE = 0x0002_0000_0000


def register(stream, offset):
    return PAGE + so_model.STREAM_STRIDE * stream + offset


# -----------------------------------------------------------------------------
# Wrap
# -----------------------------------------------------------------------------

def test_wrap_continues_at_base_and_toggles_the_wrap_bit():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 256, write_offset=192, read_offset=192)

    front_end.wave([(0, 128, 4)])

    release = model.releases[0]
    assert release.fits
    assert release.addresses[:64] == [BASE + 192 + index for index in range(64)]
    assert release.addresses[64:] == [BASE + index for index in range(64)]
    assert model.axi_read(register(0, so_model.WRITE_OFFSET)) == (0x8000_0040, so_model.OKAY)


# -----------------------------------------------------------------------------
# Full and empty rings
# -----------------------------------------------------------------------------

def test_new_ring_with_zero_offsets_is_empty():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 1, BASE, 1024)

    front_end.wave([(1, 1024, 10)])

    assert model.releases[0].fits
    assert model.streams[1].write_offset == (1, 0)


def test_full_ring_takes_nothing_until_the_consumer_reads():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 256)

    front_end.wave([(0, 128, 2), (0, 128, 2)])
    front_end.wave([(0, 4, 1)])

    assert [release.fits for release in model.releases] == [True, True, False]
    assert model.streams[0].write_offset == (1, 0)

    model.axi_write(register(0, so_model.READ_OFFSET), 0x8000_0000)
    front_end.wave([(0, 4, 1)])

    assert model.releases[-1].fits
    assert model.releases[-1].addresses == [BASE + index for index in range(4)]


# -----------------------------------------------------------------------------
# Overflow
# -----------------------------------------------------------------------------

def test_unconfigured_stream_overflows_and_returns_its_lines():
    model = SoModel()
    front_end = FrontEnd(model)

    front_end.wave([(2, 96, 6)], reserved=3, most_lines=2)

    assert not model.releases[0].fits
    assert model.memory == {}
    assert model.lines_freed == 2
    assert model.tags_freed == [0, 1, 2]
    assert model.streams[2].needed == 6
    assert model.streams[2].written == 0


def test_axi_reset_alone_makes_every_primitive_overflow():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 0x10000, write_offset=0xC000, read_offset=0xC000)

    model.reset_axi()
    front_end.wave([(0, 96, 3)])
    model.axi_write(register(0, so_model.SIZE), 0x8000)
    front_end.wave([(0, 96, 3)])

    assert [release.fits for release in model.releases] == [False, False]
    assert model.memory == {}


# -----------------------------------------------------------------------------
# Counters
# -----------------------------------------------------------------------------

def test_counters_count_vertices_and_read_in_two_halves():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 3, BASE, 128)
    model.axi_write(register(3, so_model.WRITTEN_LO), 0xFFFF_FFF0)

    front_end.wave([(3, 64, 5), (3, 64, 7), (3, 64, 11)])

    assert model.axi_read(register(3, so_model.NEEDED_LO))[0] == 23
    low, _ = model.axi_read(register(3, so_model.WRITTEN_LO))
    model.axi_write(register(3, so_model.READ_OFFSET), 0x8000_0000)
    front_end.wave([(3, 4, 9)])
    high, _ = model.axi_read(register(3, so_model.WRITTEN_HI))
    assert (high << 32) | low == 0xFFFF_FFF0 + 12

    low, _ = model.axi_read(register(3, so_model.WRITTEN_LO))
    high, _ = model.axi_read(register(3, so_model.WRITTEN_HI))
    assert (high << 32) | low == 0xFFFF_FFF0 + 21


def test_axi_write_wins_over_the_update_in_the_same_cycle():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 0x20000, write_offset=0xFFC0, read_offset=0xFFC0)

    # Only byte 0 is written, so bytes 1 to 3 show whether the update was lost
    model.axi_write(register(0, so_model.WRITE_OFFSET), 0x00, strobe=0x1, with_next_update=True)
    model.axi_write(register(0, so_model.WRITTEN_LO), 0x40, with_next_update=True)
    front_end.wave([(0, 64, 9)])
    front_end.wave([(0, 64, 2)])

    assert model.releases[0].addresses[0] == BASE + 0xFFC0
    assert model.releases[1].addresses[0] == BASE + 0xFF00
    assert model.streams[0].written == 0x40 + 2
    assert model.streams[0].needed == 11


# -----------------------------------------------------------------------------
# Power cycles
# -----------------------------------------------------------------------------

def test_tags_restart_at_zero_and_offsets_are_kept_across_a_power_cycle():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 8192)

    for _ in range(6):
        front_end.wave([(0, 64, 3)] * 6)
    assert model.head == 36

    front_end.power_cycle()
    front_end.wave([(0, 64, 3)] * 4)

    assert model.tags_freed[36:] == [0, 1, 2, 3]
    starts = [release.addresses[0] for release in model.releases]
    assert starts == [BASE + 64 * index for index in range(40)]
    assert model.streams[0].written == 120
    assert model.check_requests(model.requests()) == []


def test_power_request_with_tags_outstanding_is_a_protocol_error():
    model = SoModel()
    model.emit(0, 0, bytes(4), 1)

    with pytest.raises(ProtocolError):
        model.power_down()


# -----------------------------------------------------------------------------
# Tags modulo 80
# -----------------------------------------------------------------------------

def test_completion_range_wraps_from_tag_79_to_tag_0():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 0x10000)

    for _ in range(19):
        front_end.wave([(0, 64, 1)] * 4)
    assert model.head == 76

    # Record first, then the bursts in reverse tag order
    model.complete(76, 8, 6)
    for tag in (1, 0, 79, 78, 77, 76):
        model.emit(tag, 0, bytes(64), 2)

    assert model.tags_freed[76:] == [76, 77, 78, 79, 0, 1, 2, 3]
    assert [release.tag for release in model.releases[76:]] == [76, 77, 78, 79, 0, 1]
    assert model.head == 4
    assert model.releases[-1].addresses[0] == BASE + 64 * 81


def test_record_of_80_tags_covers_every_tag_once():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 1, BASE, 0x10000)
    front_end.wave([(1, 4, 1)] * 40, most_lines=1)

    model.complete(40, 80, 80)
    for tag in range(80):
        model.emit((tag + 40) % 80, 1, bytes(4), 1)

    assert model.tags_freed[40:] == list(range(40, 80)) + list(range(40))
    assert model.head == 40


def test_tag_and_record_beyond_79_are_refused():
    model = SoModel()

    with pytest.raises(ProtocolError):
        model.emit(80, 0, bytes(4), 1)
    with pytest.raises(ProtocolError):
        model.complete(80, 1, 1)
    with pytest.raises(ProtocolError):
        model.complete(0, 81, 0)


# -----------------------------------------------------------------------------
# Batches
# -----------------------------------------------------------------------------

def test_wave_larger_than_the_lines_is_reserved_in_batches():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 2, BASE, 0x10000)

    records = front_end.batched_wave([(2, 1024, 16)] * 20, most_count=20, most_lines=16)

    # 128 lines hold eight primitives, so each batch ends on its lines
    assert records == [(0, 20, 8), (20, 12, 8), (32, 4, 4)]
    assert [release.addresses[0] for release in model.releases] == [BASE + 1024 * index for index in range(20)]
    assert model.tags_freed == list(range(36))
    front_end.collect()
    assert (front_end.free_tags, front_end.free_lines) == (80, 128)


def test_unused_lines_of_each_batch_return_with_its_record():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 2, BASE, 0x10000)

    # Primitives of 8 lines against a declared 16, so each batch leaves 8 unused
    records = front_end.batched_wave([(2, 512, 4)] * 30, most_count=30, most_lines=16)

    assert records == [(0, 30, 15), (30, 15, 15)]
    assert model.tags_freed == list(range(45))
    front_end.collect()
    assert (front_end.free_tags, front_end.free_lines) == (80, 128)


def test_wave_larger_than_the_tags_is_reserved_in_batches():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 0x10000)
    front_end.wave([(0, 64, 1)] * 50, most_lines=1)

    records = front_end.batched_wave([(0, 64, 1)] * 100, most_count=100, most_lines=1)

    assert records == [(50, 80, 80), (50, 20, 20)]
    starts = [release.addresses[0] for release in model.releases]
    assert starts == [BASE + 64 * index for index in range(150)]


# -----------------------------------------------------------------------------
# Committed offsets
# -----------------------------------------------------------------------------

def committed(model, stream):
    return so_model.decode_offset(model.axi_read(register(stream, so_model.COMMITTED))[0])


def test_committed_waits_for_the_credits():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 4096)

    # Sixteen aligned requests, no credit back yet
    front_end.wave([(0, 64, 3)] * 16, most_lines=1)
    assert model.axi_read(register(0, so_model.WRITE_OFFSET))[0] == 0x400
    assert committed(model, 0) == (0, 0)
    assert model.visible == {}

    model.return_credits(0, 5)
    assert committed(model, 0) == (0, 0x140)
    assert all(BASE + offset in model.visible for offset in range(0x140))
    assert BASE + 0x140 not in model.visible

    model.return_credits(0, 11)
    assert committed(model, 0) == (0, 0x400)
    assert model.visible == model.memory
    with pytest.raises(ProtocolError):
        model.return_credits(0)


def test_committed_follows_each_stream_alone():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 4096)
    configure(model, 1, BASE + 0x10000, 4096)

    front_end.wave([(0, 64, 1), (1, 128, 1), (0, 64, 1), (3, 64, 1)])
    model.return_credits(1)

    assert committed(model, 1) == (0, 0x80)
    assert committed(model, 0) == (0, 0)
    assert committed(model, 3) == (0, 0)
    model.return_credits(0, 2)
    assert committed(model, 0) == (0, 0x80)


def test_committed_reads_the_write_offset_of_a_rebound_stream():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 4096)

    # The draw ends at 0x800 and the unit powers down
    front_end.wave([(0, 1024, 8)] * 2)
    front_end.power_cycle()
    assert committed(model, 0) == (0, 0x800)

    model.axi_write(register(0, so_model.WRITE_OFFSET), 0)
    assert committed(model, 0) == (0, 0)

    front_end.wave([(0, 64, 1)])
    assert committed(model, 0) == (0, 0)
    model.return_credits(0)
    assert committed(model, 0) == (0, 0x40)


def test_primitive_placed_before_a_write_offset_write_leaves_committed():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 4096, write_offset=0xF00, read_offset=0xF00)

    front_end.wave([(0, 64, 1)])
    model.axi_write(register(0, so_model.WRITE_OFFSET), 0)
    model.return_credits(0)

    assert model.releases[0].addresses[0] == BASE + 0xF00
    assert committed(model, 0) == (0, 0)

    front_end.wave([(0, 64, 1)])
    model.return_credits(0)
    assert committed(model, 0) == (0, 0x40)


def test_write_offset_write_in_the_allocation_cycle_cancels_the_update():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 4096, write_offset=0xF00, read_offset=0xF00)

    model.axi_write(register(0, so_model.WRITE_OFFSET), 0x100, with_next_update=True)
    front_end.wave([(0, 64, 1)])
    assert committed(model, 0) == (0, 0x100)

    # The allocation of the write's own cycle counts as before it
    model.return_credits(0)
    assert committed(model, 0) == (0, 0x100)
    assert model.axi_read(register(0, so_model.WRITE_OFFSET))[0] == 0x100


def test_second_write_offset_write_keeps_old_primitives_cancelled():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 4096)

    front_end.wave([(0, 64, 1)])
    model.axi_write(register(0, so_model.WRITE_OFFSET), 0x200)
    model.axi_write(register(0, so_model.WRITE_OFFSET), 0x300)
    model.return_credits(0)

    assert committed(model, 0) == (0, 0x300)


def test_committed_is_read_only():
    model = SoModel()
    configure(model, 0, BASE, 4096, write_offset=0x80)

    assert model.axi_write(register(0, so_model.COMMITTED), 0x40) == so_model.OKAY
    assert committed(model, 0) == (0, 0x80)


def test_axi_reset_alone_keeps_committed_and_primitives_in_flight_move_it():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 4096, write_offset=0x400, read_offset=0x400)

    front_end.wave([(0, 128, 2)] * 2)
    model.return_credits(0)
    model.reset_axi()
    assert committed(model, 0) == (0, 0x480)
    assert model.axi_read(register(0, so_model.BASE_LO))[0] == 0

    model.return_credits(0)
    assert committed(model, 0) == (0, 0x500)

    # Later primitives overflow and leave COMMITTED alone
    front_end.wave([(0, 64, 1)])
    assert not model.releases[-1].fits
    assert model.waiting(0) == []
    assert committed(model, 0) == (0, 0x500)


def test_committed_is_kept_through_a_power_cycle_and_cleared_by_rst_n():
    model = SoModel()
    front_end = FrontEnd(model)
    configure(model, 0, BASE, 256, write_offset=0xC0, read_offset=0xC0)

    # The drain returns every credit, so COMMITTED equals WRITE_OFFSET when off
    front_end.wave([(0, 128, 4)])
    assert committed(model, 0) == (0, 0xC0)
    model.power_down()
    assert committed(model, 0) == (1, 0x40)
    model.power_up()
    front_end.restart()
    assert model.axi_read(register(0, so_model.COMMITTED))[0] == 0x8000_0040

    # rst_n drops the request in flight, and its return never comes
    front_end.wave([(0, 64, 1)])
    model.reset_core()
    assert committed(model, 0) == (0, 0)
    assert model.streams[0].offset_writes == 0
    with pytest.raises(ProtocolError):
        model.return_credits(0)
