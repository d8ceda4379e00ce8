#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py    Writes the testbench command streams in tests/cases
# -----------------------------------------------------------------------------

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from xpt_model import (ADD, BLOCKED, EGRESSES, MIDDLES, PLACEMENTS, QUEUE_DEPTH, RELEASE, REPLACE, REPORT_ROOM,
                       RESERVED, Engine, describe, egress_of, middle_of, placement, refused_word, row_of, slot_of)

CASES = Path(__file__).resolve().parent / "cases"

CORE_PS = 8695
LINK_PS = 10172

# Registers
ID = 0x00
RESET_CONTROL = 0x01
SPI_STATUS = 0x02
SPI_STATUS_CLEAR = 0x03
CORE_STATUS = 0x10
CORE_CONTROL = 0x11
TAKE = 0x12
TAKE_PLACEMENT = 0x13
REPORT_HI = 0x14
REPORT_LO = 0x15
TAKE_CYCLES = 0x16
MIRROR_ROW = 0x18
MIRROR_DATA_HI = 0x19
MIRROR_DATA_LO = 0x1A
BIST_CONTROL = 0x1C
BIST_STATUS = 0x1D
CHIP_ID = 0x4B585054

# Commands of the bench
END = 0x00
WRITE = 0x01
READ = 0x02
POLL = 0x03
WAIT_CORE = 0x04
WAIT_LINK = 0x05
WAIT_FRAMES = 0x06
WAIT_IRQ = 0x07
ALIGN = 0x08
MARKER = 0x09
SHADOW = 0x0A
CLEAR_EXPECT = 0x0B
CHECK = 0x0C
REPORT = 0x0D
TAKE_CHECK = 0x0E
MARK = 0x0F
RESET_PIN = 0x10
ABORT = 0x11
LINKS = 0x12
TAKE_MAXIMUM = 0x14
TIMEOUT = 0x17
NOTE = 0x18
PROBE = 0x19
BRANCH = 0x1A
TEST_CLOCK = 0x1B
BIST_WAIT = 0x1C
FRAME_SYNC = 0x1D
SWAP = 0x1E
LOOP = 0x1F
LINK_CLOCK = 0x20

# Checker modes: [0] data, [1] data must be 0, [2] frame sync, [3] frame sync must be 0, [4] output stop at BIST
CHECK_OFF = 0b00000
CHECK_ALL_ZERO = 0b01111
CHECK_ZERO_DATA = 0b00111
CHECK_NORMAL = 0b00101
CHECK_STOP = 0b10100

# Take classes for TAKE_CHECK and TAKE_MAXIMUM
PLACE_CLASS = 0
REPACK_CLASS = 1
OTHER_CLASS = 2

# Marks
SALVO_START = 1
SALVO_END = 2
POWER_FROM = 3
POWER_TO = 4

STATUS_OK = 0b0011
STATUS_FULL_MASK = 0b1111
QUEUE_LEVEL = 0xFF
REPORT_LEVEL = 0xFF << 8
ENGINE_BUSY = 1 << 16
SWAP_PENDING = 1 << 17
TAKE_OVERFLOW = 1 << 18
MIRROR_PENDING = 1 << 19
READ_BACK_READY = 1 << 20
HOLD_BUSY = 1 << 21
PAGE = 1 << 22

# Link edges from a restart of the link clock to the next frame sync at the least: a marker event waits in
# the core until the first frame after the lock, so CORE_STATUS read within them shows it
LINK_RESTART_CLEAR = 400

# Shift: zeros for longer than the longest chain of the final netlist (874 flops), then outputs checked
SHIFT_FLUSH_CYCLES = 1024
SHIFT_CHECK_CYCLES = 64
ALL_PASS = 0x7FF

# Marker placed in the middle of a frame, far from the ambiguous slots 62 and 63
MARKER_MIDFRAME_PS = 1000 * LINK_PS
# Marker 100 link cycles into an input frame, so that the swap comes at the next output frame
MARKER_AFTER_FS_PS = (2048 - 36) * LINK_PS
# Marker flag: the swap is awaited by a SWAP command
MARKER_HELD = 1 << 3
# Edge 10 of a TAKE write ahead of the output frame start, so that it leaves the queue before the blackout
TAKE_LEAD_CORE = 217

# The read of output slot t falls in the 48 link cycles before it is sent, so the blackout lies within 176 and
# 32 link cycles before the output frame start
BLACKOUT_BEFORE_LINK = 200
BLACKOUT_INSIDE_LINK = 100


def full(value, width=32):
    return value & ((1 << width) - 1)


# -----------------------------------------------------------------------------
# Command stream builder
# -----------------------------------------------------------------------------

class Case:
    default_depth = QUEUE_DEPTH

    def __init__(self, name, title, timeout_us, depth=None):
        self.depth = depth or Case.default_depth
        self.name = name
        self.title = title
        self.lines = []
        self.engine = Engine()
        self.fifo = []
        self.pushed = 0
        self.queue = []
        self.page = 0
        self.irq_enabled = False
        self.mirror_image = [0] * 256
        self.placement_register = None
        self.emit(TIMEOUT, d=timeout_us)

    # -------------------------------------------------------------------------
    # Raw commands
    # -------------------------------------------------------------------------

    def emit(self, code, a=0, b=0, c=0, d=0, comment=None):
        word = code << 120 | full(a, 24) << 96 | full(b) << 64 | full(c) << 32 | full(d)
        text = f"{word:032x}"
        if comment:
            text += f"  // {comment}"
        self.lines.append(text)

    def note(self, number, comment):
        self.emit(NOTE, d=number, comment=comment)

    def write(self, address, data, comment=None):
        self.emit(WRITE, a=address, d=data, comment=comment)

    def read(self, address, data=0, mask=0xFFFFFFFF, status=STATUS_OK, status_mask=STATUS_FULL_MASK, comment=None):
        self.emit(READ, a=address | status << 8 | status_mask << 12, c=mask, d=data, comment=comment)

    def poll(self, address, data, mask, status=STATUS_OK, status_mask=STATUS_FULL_MASK, timeout=200000,
             comment=None):
        self.emit(POLL, a=address | status << 8 | status_mask << 12, b=timeout, c=mask, d=data, comment=comment)

    def wait_core(self, cycles):
        self.emit(WAIT_CORE, d=cycles)

    def wait_link(self, cycles):
        self.emit(WAIT_LINK, d=cycles)

    def wait_frames(self, frames):
        self.emit(WAIT_FRAMES, d=frames)

    def check(self, mode, frame_sync_skip=0, data_skip=0, zero_first=False):
        """With `zero_first` the first output frame checked must be 0 in every slot, as frame 0 after a lock."""
        self.emit(CHECK, b=frame_sync_skip | data_skip << 8 | int(zero_first) << 16, d=mode)

    def mark(self, number):
        self.emit(MARK, a=number)

    def links(self, mask):
        self.emit(LINKS, d=mask)

    # -------------------------------------------------------------------------
    # Chip level
    # -------------------------------------------------------------------------

    def power_up(self, low_core_cycles=40):
        self.emit(RESET_PIN, d=low_core_cycles)
        self.reset_model()
        self.read(ID, CHIP_ID, status=0b0001, status_mask=0b1101, comment="first command after rst_n")
        self.read(RESET_CONTROL, 0, status=0b0001, status_mask=0b1101)
        self.wait_until_ready()
        self.check(CHECK_NORMAL, 2, 2)
        self.emit(CLEAR_EXPECT)

    def reset_model(self, keep_sequence=False):
        self.engine.reset(keep_sequence)
        self.fifo = []
        self.pushed = 0
        self.queue = []
        self.page = 0
        self.irq_enabled = False
        self.mirror_image = [0] * 256
        self.placement_register = None

    def wait_until_ready(self):
        self.poll(SPI_STATUS, 0b011, 0b011, status=0b0011, status_mask=0b1111, comment="core and link ready")

    def enable_irq(self):
        self.write(CORE_CONTROL, 1)
        self.irq_enabled = True

    def status_check(self, comment=None):
        """CORE_STATUS as the model has it; the engine may stay busy for a while after a copy-forward."""
        self.poll(CORE_STATUS, self.page << 22 | len(self.fifo) << 8,
                  QUEUE_LEVEL | REPORT_LEVEL | ENGINE_BUSY | SWAP_PENDING | TAKE_OVERFLOW | MIRROR_PENDING | PAGE,
                  timeout=5000, comment=comment)

    def quiesce(self, timeout=400000):
        assert not self.queue, (self.name, "takes still wait for report room")
        self.poll(CORE_STATUS, 0, QUEUE_LEVEL | ENGINE_BUSY | MIRROR_PENDING, timeout=timeout, comment="engine idle")

    # -------------------------------------------------------------------------
    # Mirror
    # -------------------------------------------------------------------------

    def mirror_write(self, row, value, poll=True):
        assert not self.queue and len(self.fifo) < self.depth
        self.write(MIRROR_ROW, row)
        self.write(MIRROR_DATA_HI, value >> 32)
        self.write(MIRROR_DATA_LO, value & 0xFFFFFFFF, comment=f"mirror row {row:#04x}")
        reports = self.engine.mirror_write(row, value)
        self.fifo += reports
        self.pushed += len(reports)
        self.mirror_image[row] = self.engine.mirror[row]
        if poll:
            self.poll(CORE_STATUS, 0, MIRROR_PENDING, comment="mirror write done")

    def grant(self, grants):
        """Sets the bits of {row: bits} in the mirror, one write a changed row."""
        rows = {}
        for row, bits in grants.items():
            rows[row] = self.mirror_image[row] | bits
        # The engine applies a write within cycles and the next one is 3 SPI writes later, so one poll ends the batch
        changed = [row for row in sorted(rows) if rows[row] != self.mirror_image[row]]
        for index, row in enumerate(changed):
            self.mirror_write(row, rows[row], poll=index == len(changed) - 1)

    def read_back(self, row, value):
        self.write(MIRROR_ROW, row)
        self.poll(CORE_STATUS, READ_BACK_READY, READ_BACK_READY)
        self.read(MIRROR_DATA_HI, value >> 32)
        self.read(MIRROR_DATA_LO, value & 0xFFFFFFFF)

    # -------------------------------------------------------------------------
    # Takes and reports
    # -------------------------------------------------------------------------

    def take(self, kind, place=0, source=0, dest=0, unique=True, defer=False, comment=None):
        if kind != ADD and place != self.placement_register:
            self.write(TAKE_PLACEMENT, place)
            self.placement_register = place
        self.write(TAKE, kind << 24 | source << 14 | dest, comment=comment)
        assert len(self.queue) < self.depth, (self.name, "take queue overflow")
        self.queue.append((kind, place, source, dest, unique))
        if defer:
            return None
        return self.serve()

    def serve(self):
        """Runs queued takes as the engine would: in order, while the FIFO has room for five reports."""
        outcome = None
        while self.queue and self.depth - len(self.fifo) >= REPORT_ROOM:
            kind, place, source, dest, unique = self.queue.pop(0)
            outcome = self.engine.take(kind, place, source, dest, unique)
            for where, entry in outcome.writes:
                self.emit(SHADOW, a=where, d=entry.valid << 14 | entry.hold << 11 | entry.source)
            self.fifo += outcome.reports
            self.pushed += len(outcome.reports)
        return outcome

    def read_reports(self, count=None, low_only=False, present=False):
        """Reads reports; `present` says they are known to be in the FIFO, so irq need not be awaited."""
        assert self.irq_enabled
        count = len(self.fifo) if count is None else count
        for _ in range(count):
            word = self.fifo.pop(0)
            self.emit(REPORT, a=int(low_only) | int(present) << 1, c=word >> 32, d=word & 0xFFFFFFFF,
                      comment=describe(word))
            self.serve()

    def probe_depth(self):
        """Reserved takes that stop the engine on report room at depth - 4 reports, so the bench learns the depth."""
        for index in range(20):
            self.take(RESERVED, placement(15, 63), 0, 0x3FF0 + index % 16, comment="depth probe")
        self.wait_core(600)
        self.emit(PROBE, comment="report level gives the queue depth")
        self.drain()

    def drain(self):
        while self.queue or self.fifo:
            self.read_reports()
        self.quiesce()

    def measured_take(self, kind, place=0, source=0, dest=0, limit=None, expect_moves=None, held=False, comment=None):
        assert self.irq_enabled and not self.fifo and not self.queue
        outcome = self.take(kind, place, source, dest, comment=comment)
        group_wait = outcome.group_wait
        blocked = outcome.reports[-1] >> 61 == BLOCKED
        if blocked or kind != ADD:
            klass, bound = OTHER_CLASS, 128
        elif outcome.repack:
            klass, bound = REPACK_CLASS, 128
        else:
            klass, bound = PLACE_CLASS, 24
        if expect_moves is not None:
            assert outcome.moves == expect_moves, (self.name, comment, outcome.moves, expect_moves)
        timeout = 6000 + (4000 if group_wait else 0)
        self.emit(WAIT_IRQ, a=1, d=timeout)
        self.emit(TAKE_CHECK, a=klass | group_wait << 2 | held << 3, b=limit or bound)
        self.read_reports()
        return outcome

    def take_maximum(self, klass, bound, last=False):
        self.emit(TAKE_MAXIMUM, a=klass | int(last) << 4, b=bound)

    def bulk_adds(self, routes, batch=10):
        """Many adds, checked through REPORT_LO and the link monitors."""
        assert not self.fifo
        for start in range(0, len(routes), batch):
            for where, source, dest in routes[start:start + batch]:
                outcome = self.take(ADD, 0, source, dest)
                assert outcome.writes[-1][0] == where, (self.name, where, [describe(w) for w in outcome.reports])
            self.poll(CORE_STATUS, len(self.fifo) << 8, QUEUE_LEVEL | REPORT_LEVEL | ENGINE_BUSY,
                      comment="batch placed")
            self.read_reports(low_only=True, present=True)

    def marker(self, offset_ps=MARKER_MIDFRAME_PS, aligned=False, soonest=None, poll=True, comment=None):
        if soonest is None:
            soonest = not aligned
        ambiguous = offset_ps <= 64 * LINK_PS
        if ambiguous and self.engine.shadow_written:
            assert self.engine.frame_zero_differs(), (self.name, "swap at an ambiguous marker is not visible")
        swapped = self.engine.swap()
        self.emit(MARKER, a=int(swapped) | int(aligned) << 1 | int(soonest) << 2, d=offset_ps, comment=comment)
        if swapped:
            self.page ^= 1
            if poll:
                self.swap_done()
        return swapped

    def swap_done(self, comment="hold frames and copy-forward done"):
        self.poll(CORE_STATUS, self.page << 22, SWAP_PENDING | HOLD_BUSY | PAGE, timeout=400000, comment=comment)

    def core_reset(self, first_access=None):
        self.check(CHECK_OFF)
        self.write(RESET_CONTROL, 1, comment="core reset")
        self.wait_link(64)
        self.check(CHECK_ZERO_DATA)
        self.read(CORE_STATUS, 0, status=0b0000, comment="not ready during core reset")
        self.write(RESET_CONTROL, 0)
        self.reset_model()
        self.emit(CLEAR_EXPECT)
        self.wait_until_ready()
        if first_access:
            first_access()
        self.check(CHECK_NORMAL)

    def finish(self, test_clock_cycles=0, shift=False):
        self.read(SPI_STATUS, 0b011, 0b111, status=0b0011, comment="no write dropped")
        if test_clock_cycles:
            flush, checked = (SHIFT_FLUSH_CYCLES, SHIFT_CHECK_CYCLES) if shift else (0, 0)
            self.emit(TEST_CLOCK, b=flush, c=checked, d=test_clock_cycles,
                      comment="link_out_clk carries scan_clk in test mode" + (", then zeros shift out" if shift else ""))
        self.emit(END)

    def save(self, lines=None):
        CASES.mkdir(exist_ok=True)
        path = CASES / f"{self.name}.hex"
        header = [f"// {self.name}.hex    Generated by tests/gen_cases.py: {self.title}",
                  "// " + "-" * 77]
        path.write_text("\n".join(header + (lines or self.lines)) + "\n")
        return path


# -----------------------------------------------------------------------------
# Occupancies
# -----------------------------------------------------------------------------

class Gadget:
    """Routes and grants for one take toward `egresses[0]` that needs exactly len(slots) - 1 moves.

    slots[j] holds the route of egress egresses[j + 1] for j < k, and slots[k] is the free end.
    """

    def __init__(self, egresses, slots, sources, channel):
        self.egresses = egresses
        self.slots = slots
        self.moves = len(slots) - 1
        self.routes = []
        for index in range(self.moves):
            egress = egresses[index + 1]
            self.routes.append((slots[index], sources[index], egress << 10 | channel + index))
        self.take_source = sources[self.moves]
        self.take_dest = egresses[0] << 10 | channel + 8

    def chain_grants(self):
        grants = {}
        first = self.slots[0]
        grants[row_of(middle_of(first), self.egresses[0])] = 1 << slot_of(first)
        for index in range(1, self.moves + 1):
            where = self.slots[index]
            row = row_of(middle_of(where), self.egresses[index])
            grants[row] = grants.get(row, 0) | 1 << slot_of(where)
        return grants

    def cleanup(self, case):
        """Leaves each slot of the chain granted only toward the route it now holds."""
        for index in range(self.moves):
            where = self.slots[index]
            row = row_of(middle_of(where), self.egresses[index + 1])
            case.mirror_write(row, case.mirror_image[row] & ~(1 << slot_of(where)), poll=False)


class HomeSlots:
    """Hands out slots so that every slot a route of egress g moves into lies on middle g.

    A route left from an earlier field then sits on its egress's own middle and can never move
    again, and a route placed for a later field is written in the field before it, so it is a
    changed slot there; both keep each chain unique.
    """

    def __init__(self, first=0):
        self.next = [first] * MIDDLES

    def take(self, middle):
        where = placement(middle, self.next[middle])
        self.next[middle] += 1
        return where

    def gadget(self, egresses, sources, channel):
        return Gadget(egresses, [self.take(egress) for egress in egresses], sources, channel)


class Sources:
    def __init__(self, groups, start=0):
        self.groups = groups
        self.index = start

    def take(self, count):
        picked = []
        for _ in range(count):
            group = self.groups[self.index % len(self.groups)]
            picked.append(group << 8 | self.index * 37 % 256)
            self.index += 1
        return picked


def merge(*grant_maps):
    merged = {}
    for grants in grant_maps:
        for row, bits in grants.items():
            merged[row] = merged.get(row, 0) | bits
    return merged


def route_grants(routes):
    grants = {}
    for where, source, dest in routes:
        row = row_of(middle_of(where), egress_of(dest))
        grants[row] = grants.get(row, 0) | 1 << slot_of(where)
    return grants


def place_quietly(case, routes):
    """Adds routes in first-fit order without waiting on each; checked when the engine is idle."""
    case.grant(route_grants(routes))
    for where, source, dest in sorted(routes):
        case.take(ADD, 0, source, dest)
    settle(case)
    for where, source, dest in routes:
        assert case.engine.table[where] == (source, dest), (case.name, where, source, dest)


def paced_replaces(case, places, step, sources=1024):
    """Replaces written five at a time, so that the report FIFO never stops the engine at any built depth."""
    for start in range(0, len(places), 5):
        for where in places[start:start + 5]:
            source, dest = case.engine.table[where]
            case.take(REPLACE, where, (source + step) % sources, dest)
        case.read_reports(low_only=True)
    case.quiesce()


def settle(case):
    """Waits until the engine stops; reads what the FIFO holds if takes still wait for report room."""
    waiting = len(case.queue)
    case.poll(CORE_STATUS, waiting | len(case.fifo) << 8, QUEUE_LEVEL | REPORT_LEVEL | ENGINE_BUSY,
              comment=f"{waiting} takes wait for report room" if waiting else "engine idle")
    if waiting:
        while case.queue:
            case.read_reports(len(case.fifo))
        case.quiesce()


def make_room(case):
    if len(case.fifo) >= case.depth - 1:
        case.read_reports()


# -----------------------------------------------------------------------------
# Power workloads
# -----------------------------------------------------------------------------

def common_start(case, links=0xFFFF):
    case.power_up()
    case.enable_irq()
    case.links(links)


def run_idle():
    case = Case("idle", "links clocked, no routes", 400)
    common_start(case)
    case.wait_frames(1)
    case.mark(POWER_FROM)
    case.wait_frames(3)
    case.mark(POWER_TO)
    case.status_check("idle status")
    case.finish(test_clock_cycles=50)
    return case


def run_power_up():
    case = Case("power_up", "first commands and reset values, meant to start from a random state", 300)
    case.power_up(200)
    case.read(SPI_STATUS, 0b011, 0b111)
    case.read(CORE_CONTROL, 0)
    case.read(TAKE_PLACEMENT, 0)
    case.read(TAKE_CYCLES, 0)
    case.read(MIRROR_ROW, 0)
    case.read(BIST_STATUS, 0)
    case.read(REPORT_HI, 0)
    case.read(REPORT_LO, 0)
    case.status_check("reset values")
    case.emit(WAIT_IRQ, a=0 | 1 << 1, d=200, comment="irq stays low")
    case.enable_irq()
    case.links(0xFFFF)
    case.grant({row_of(0, 0): 1})
    case.measured_take(ADD, 0, 0x001, 0x001, comment="placed at (0,0)")
    case.marker(comment="one route on air")
    case.finish(test_clock_cycles=50, shift=True)
    return case


def bist(case, comment="memory BIST", expected=ALL_PASS, routed=False):
    case.check(CHECK_STOP if routed else CHECK_OFF)
    case.write(BIST_CONTROL, 1, comment=comment)
    case.wait_link(64)
    case.check(CHECK_ZERO_DATA)
    # A host polls BIST_STATUS 1 us after the write (interface specification,
    # section 7), and BIST has begun by then: 99 link cycles are 1.007 us.
    case.wait_link(35)
    case.read(BIST_STATUS, 0b01, 0b11, comment="BIST begun 1 us after the write: running, not done")
    case.emit(BIST_WAIT, b=30000, d=expected, comment=f"BIST done, pass bits {expected:03x}")
    case.reset_model(keep_sequence=True)
    case.emit(CLEAR_EXPECT)
    case.wait_until_ready()
    case.check(CHECK_NORMAL)


def run_full_load():
    rng = random.Random(11)
    case = Case("full_load", "1,024 routes, a four-move repack and a 32-take salvo", 4000)
    common_start(case)

    # Slot (m, t) is granted toward egress m; a four-move chain on egresses 11 to 15 ends in (15, 63)
    gadget_slots = [placement(middle, 63) for middle in (11, 12, 13, 14, 15)]
    sources = list(range(1024))
    rng.shuffle(sources)
    gadget = Gadget([11, 12, 13, 14, 15], gadget_slots, sources[:5], 0x3C0)
    bulk = [(where, sources[5 + index], middle_of(where) << 10 | where)
            for index, where in enumerate(place for place in range(PLACEMENTS) if place not in gadget_slots)]

    case.note(1, "gadget routes and bulk of the load")
    case.grant(merge(route_grants(gadget.routes), route_grants(bulk)))
    for where, source, dest in gadget.routes:
        case.measured_take(ADD, 0, source, dest)
    case.bulk_adds(bulk)
    case.take_maximum(PLACE_CLASS, 24)
    case.marker(comment="1,023 routes on air")

    case.note(2, "four-move repack to full load")
    case.grant(gadget.chain_grants())
    case.measured_take(ADD, 0, gadget.take_source, gadget.take_dest, expect_moves=4)
    case.marker(comment="full load on air, the chain switches one move a frame")

    # Salvo of replaces: new sources to the same destinations
    case.note(3, "salvo")
    case.mark(POWER_FROM)
    case.mark(SALVO_START)
    paced_replaces(case, rng.sample(range(PLACEMENTS), 32), 0x155)
    case.mark(SALVO_END)
    case.take_maximum(OTHER_CLASS, 128)
    case.marker(comment="salvo on air, each destination switches at one swap")
    case.wait_frames(2)
    case.mark(POWER_TO)
    case.finish()
    return case


def run_quarter_load():
    rng = random.Random(12)
    case = Case("quarter_load", "4 input links, 256 routes, core reset at quarter load", 1200)
    common_start(case, 0x000F)
    sources = list(range(256))
    rng.shuffle(sources)
    routes = [(where, sources[where], middle_of(where) << 10 | where) for where in range(256)]
    case.grant(route_grants(routes))
    case.bulk_adds(routes)
    case.take_maximum(PLACE_CLASS, 24)
    case.marker(comment="quarter load on air")
    case.mark(POWER_FROM)
    case.mark(SALVO_START)
    paced_replaces(case, rng.sample(range(256), 8), 37, 256)
    case.mark(SALVO_END)
    case.marker(comment="replaces on air")
    case.wait_frames(1)
    case.mark(POWER_TO)

    # Core reset alone with the load live, then an access at once
    case.note(1, "core reset at quarter load")

    def first_access():
        case.read(TAKE_CYCLES, 0, comment="first access after the core reset")
        case.write(TAKE, ADD << 24 | 0x012 << 14 | 0x0400)
        case.queue.append((ADD, 0, 0x012, 0x0400, True))
        case.read(CORE_STATUS, 1, QUEUE_LEVEL | REPORT_LEVEL | PAGE | TAKE_OVERFLOW, comment="add waits for its group")
        case.serve()
        case.enable_irq()
        case.emit(WAIT_IRQ, a=1, d=12000)
        case.read_reports()

    case.core_reset(first_access)
    case.grant({row_of(0, 1): 1})
    case.measured_take(ADD, 0, 0x013, 1 << 10 | 0x013, comment="placed at (0,0) over the deleted route")
    case.marker(comment="the one route on air")
    case.wait_frames(1)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# Chains, stale release, refused mirror writes
# -----------------------------------------------------------------------------

def run_chains():
    case = Case("chains", "chains of 1 to 4 moves, stale release, refused mirror writes", 1200)
    common_start(case)
    slots = HomeSlots()
    sources = Sources([0])
    gadgets = [slots.gadget(egresses, sources.take(len(egresses)), 0x40 * number)
               for number, egresses in enumerate([[0, 1], [2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12, 13]])]

    case.note(1, "chains of 1 to 4 moves")
    place_quietly(case, [route for gadget in gadgets for route in gadget.routes])
    case.read_reports()
    case.marker(comment="chain routes on air")
    case.grant(merge(*(gadget.chain_grants() for gadget in gadgets)))
    for gadget in gadgets:
        case.measured_take(ADD, 0, gadget.take_source, gadget.take_dest, expect_moves=gadget.moves)

    # The slot just left by a move keeps its hold count through the replace
    case.measured_take(REPLACE, gadgets[0].slots[0], 0x0C3, gadgets[0].take_dest,
                       comment="old copy of the moved route in frame 0, the new source from frame 1")

    # Routes for the next field, written now so that they cannot move in this one
    route_x = (placement(0, 40), 0x050, 2 << 10 | 0x050)
    route_r = (placement(3, 10), 0x060, 4 << 10 | 0x060)
    route_y = (placement(5, 41), 0x080, 6 << 10 | 0x080)
    route_w = (placement(2, 31), 0x0A0, 15 << 10 | 0x0A0)
    place_quietly(case, [route_x, route_r, route_y, route_w])
    case.read_reports()
    case.marker(comment="chains switch, one move a frame")
    for gadget in gadgets:
        gadget.cleanup(case)

    # Two takes in one field: the route moved by the first is not moved again by the second
    case.note(2, "two takes in one field")
    case.grant({row_of(0, 0): 1 << 40, row_of(2, 2): 1 << 40, row_of(2, 14): 1 << 40})
    case.measured_take(ADD, 0, 0x051, 0 << 10 | 0x051, expect_moves=1, comment="moves X from (0,40) to (2,40)")
    outcome = case.measured_take(ADD, 0, 0x052, 14 << 10 | 0x052, comment="would move X again: blocked")
    assert outcome.reports[-1] >> 61 == BLOCKED

    # Stale release behind a take that moves the released route
    case.note(3, "stale release")
    case.grant({row_of(3, 3): 1 << 10, row_of(4, 4): 1 << 22})
    case.take(ADD, 0, 0x061, 3 << 10 | 0x061, comment="add that moves (3,10) to (4,22)")
    outcome = case.take(RELEASE, route_r[0], 0, route_r[2], comment="release by the old placement")
    case.quiesce()
    case.read_reports()
    assert outcome.reports[0] >> 61 == 3

    # Refused mirror write: the slot of a placed route, cleared before its report is read
    case.note(4, "refused mirror write")
    case.grant({row_of(4, 5): 1 << 9})
    case.take(ADD, 0, 0x070, 5 << 10 | 0x070, comment="placed at (4,9)")
    case.emit(WAIT_IRQ, a=1, d=6000)
    case.mirror_write(row_of(4, 5), 0)
    case.read_reports()
    case.read_back(row_of(4, 5), 1 << 9)

    # Refused clear of a released slot, until the swap and its hold frames end
    case.note(5, "refused clear of a written slot")
    case.measured_take(RELEASE, route_y[0], 0, route_y[2])
    case.mirror_write(row_of(5, 6), 0)
    case.read_reports()
    case.read_back(row_of(5, 6), 1 << 41)
    case.marker(comment="X moved once, A and X kept, (4,9) on air, release on air")
    case.mirror_write(row_of(5, 6), 0)
    assert not case.fifo
    case.read_back(row_of(5, 6), 0)

    case.note(6, "second take moves X again after the swap")
    case.grant({row_of(0, 2): 1 << 42})
    case.measured_take(ADD, 0, 0x052, 14 << 10 | 0x052, expect_moves=1, comment="moves X from (2,40) to (0,42)")
    case.marker(comment="X moves again, one frame on both placements")

    # W's tag must survive the later writes into middle 2
    case.note(7, "refused clear of a route's slot toward its egress")
    case.mirror_write(row_of(2, 15), 0)
    case.read_reports()
    case.read_back(row_of(2, 15), 1 << slot_of(route_w[0]))

    # Route A of egress 2 moves into middle 10 at level 1, and the rebuild finds A at slot 12
    case.note(8, "two-move chain through row (10,2)")
    route_a = (placement(14, 12), 0x0B1, 2 << 10 | 0x0B1)
    route_b = (placement(10, 20), 0x0B2, 12 << 10 | 0x0B2)
    place_quietly(case, [route_a, route_b])
    case.read_reports()
    case.marker(comment="A and B on air")
    case.grant({row_of(14, 7): 1 << 12, row_of(10, 2): 1 << 20, row_of(15, 12): 1 << 20})
    case.measured_take(ADD, 0, 0x0B3, 7 << 10 | 0x0B3, expect_moves=2, comment="A to (10,20), B to (15,20)")
    case.marker(comment="the chain switches, one move a frame")
    case.wait_frames(1)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# Marker offsets and idle groups
# -----------------------------------------------------------------------------

def run_marker():
    case = Case("marker", "marker offsets during four-move repacks, idle groups before a marker, frame syncs moved "
                "during the copy-forward", 4100)
    common_start(case)
    slots = HomeSlots()
    sources = Sources([0])
    trials = [("marker 30 core cycles after the take", (TAKE_LEAD_CORE - 30) * CORE_PS)]
    trials += [(f"marker {offset} core cycles before the frame", offset * CORE_PS) for offset in (150, 75, 0)]
    egress_sets = [[0, 1, 2, 3, 4], [5, 6, 7, 8, 9], [10, 11, 12, 13, 14], [15, 0, 1, 2, 3]]
    gadgets = [slots.gadget(egresses, sources.take(5), 0x20 * number) for number, egresses in enumerate(egress_sets)]

    place_quietly(case, gadgets[0].routes)
    case.read_reports()
    case.marker(comment="first trial's routes on air")
    for number, (comment, offset_ps) in enumerate(trials):
        case.note(number, comment)
        if number + 1 < len(gadgets):
            place_quietly(case, gadgets[number + 1].routes)
            case.read_reports()
        case.grant(gadgets[number].chain_grants())
        case.emit(ALIGN, a=0, d=TAKE_LEAD_CORE * CORE_PS)
        gadget = gadgets[number]
        case.take(ADD, 0, gadget.take_source, gadget.take_dest, comment="four-move repack before the blackout")
        case.marker(offset_ps, aligned=True, comment=comment)
        case.read_reports()
        case.take_maximum(REPACK_CLASS, 128, last=True)
        gadget.cleanup(case)

    # New routes from groups that were off, then a marker at once
    case.note(9, "idle groups before a marker")
    case.grant({row_of(1, 9): 0x3, row_of(9, 10): 0x3})
    case.take(ADD, 0, 0x2C5, 9 << 10 | 0x2C5, defer=True, comment="group 2 is off")
    case.marker(soonest=True, comment="marker while the add waits for its group")
    case.serve()
    case.emit(WAIT_IRQ, a=1, d=10000)
    case.read_reports()
    case.measured_take(ADD, 0, 0x3A1, 10 << 10 | 0x3A1, comment="group 3 is off")
    case.marker(comment="group 2 and 3 routes on air from their first frame")
    case.wait_frames(1)

    # A route from group 1, which neither page uses, placed and released in one field: the shadow page
    # keeps group 1 marked until the copy-forward, so the swap waits for it, and it must stay on until then
    case.note(10, "route from an unused group placed and released before the marker")
    assert not case.engine.group_on(1)
    case.grant({row_of(4, 11): 1 << 50, row_of(4, 12): 1 << 51})
    outcome = case.measured_take(ADD, 0, 0x1B4, 11 << 10 | 0x1B4, comment="group 1 is off")
    assert outcome.group_wait and not outcome.repack
    case.measured_take(RELEASE, outcome.writes[-1][0], 0, 11 << 10 | 0x1B4, comment="released in the same field")
    outcome = case.measured_take(ADD, 0, 0x3D7, 12 << 10 | 0x3D7, comment="group 3 route, on air after the swap")
    assert not outcome.group_wait and not outcome.repack
    case.marker(comment="swap with group 1 marked in the shadow page alone")
    case.wait_frames(1)

    # The frame sync moves for good, so this part comes last
    copy_breaks(case, SYNC_BREAKS, frame_sync_break)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# Repacking salvo
# -----------------------------------------------------------------------------

def run_salvo(depth):
    rng = random.Random(7)
    case = Case("salvo", "32 repacking takes in 4 fields with reports left unread", 2000, depth)
    common_start(case)
    case.probe_depth()
    slots = HomeSlots()
    sources = Sources([1])
    fields = []
    for pattern in ([1] * 8, [1] * 8, [1] * 8, [1] * 8):
        egresses = list(range(EGRESSES))
        rng.shuffle(egresses)
        gadgets = []
        for moves in pattern:
            chosen = [egresses.pop() for _ in range(moves + 1)]
            gadgets.append(slots.gadget(chosen, sources.take(moves + 1), 16 * len(fields) + len(gadgets)))
        fields.append(gadgets)
    assert sum(len(gadgets) for gadgets in fields) == 32

    place_quietly(case, [route for gadget in fields[0] for route in gadget.routes])
    case.read_reports()
    case.marker(comment="first field's routes on air")
    case.mark(SALVO_START)
    for number, gadgets in enumerate(fields):
        case.note(number, f"field {number}: {[gadget.moves for gadget in gadgets]} moves")
        make_room(case)
        case.grant(merge(*(gadget.chain_grants() for gadget in gadgets)))
        for gadget in gadgets:
            case.take(ADD, 0, gadget.take_source, gadget.take_dest, comment=f"{gadget.moves} moves")
        settle(case)
        for gadget in gadgets:
            assert case.engine.table[gadget.slots[0]] == (gadget.take_source, gadget.take_dest), (number, gadget.slots)
        if number + 1 < len(fields):
            make_room(case)
            place_quietly(case, [route for gadget in fields[number + 1] for route in gadget.routes])
        case.marker(comment=f"field {number} switches")
        make_room(case)
        for gadget in gadgets:
            gadget.cleanup(case)
        case.poll(CORE_STATUS, 0, MIRROR_PENDING)
    case.drain()
    case.mark(SALVO_END)
    case.take_maximum(REPACK_CLASS, 128)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------

def run_candidates():
    case = Case("candidates", "16 and 160 move candidates, only one movable", 1200)
    common_start(case)
    phases = []
    routes = []
    for number, (per_middle, egress, blocked, first_special) in enumerate(((1, 0, 1, 2), (10, 6, 7, 8))):
        slot_numbers = [4] if per_middle == 1 else [10 + 5 * index for index in range(per_middle)]
        candidates = [placement(middle, slot) for middle in range(MIDDLES) for slot in slot_numbers]
        specials = [candidates[-1], candidates[0], candidates[len(candidates) // 2 + 3],
                    candidates[len(candidates) // 3]]
        for index, where in enumerate(candidates):
            route_egress = first_special + specials.index(where) if where in specials else blocked
            routes.append((where, 0x100 * number + index, route_egress << 10 | 0x100 * number + index))
        phases.append((egress, first_special, slot_numbers, specials))
    case.grant(route_grants(routes))
    case.bulk_adds(sorted(routes))
    case.grant(merge(*({row_of(middle, egress): sum(1 << slot for slot in slot_numbers) for middle in range(MIDDLES)}
                       for egress, _, slot_numbers, _ in phases)))
    case.marker(comment="176 candidate routes on air")

    # One field: each take sees the earlier moves as changed, and the next target is granted only then
    for phase, (egress, first_special, slot_numbers, specials) in enumerate(phases):
        case.note(len(slot_numbers), f"{16 * len(slot_numbers)} candidates toward egress {egress}")
        for number, where in enumerate(specials):
            target_middle = (middle_of(where) + 8) % 16
            case.grant({row_of(target_middle, first_special + number): 1 << 63 - phase})
            case.measured_take(ADD, 0, 0x200 + 8 * egress + number, egress << 10 | 0x200 + number, expect_moves=1,
                               comment=f"only the route at ({middle_of(where)},{slot_of(where)}) can move")
    case.marker(comment="moves on air")
    case.wait_frames(1)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

def live_routes(case, count):
    routes = [(placement(index % 16, index // 16), index * 5 % 256, (index % 16) << 10 | index)
              for index in range(count)]
    case.grant(route_grants(routes))
    case.bulk_adds(routes)
    case.marker(comment="routes on air")
    return routes


def run_resets():
    case = Case("resets", "each reset alone in mid-traffic, first access after each, link resets around a swap",
                4500)
    common_start(case)
    live_routes(case, 24)

    # Link reset alone: outputs 0, the core keeps its routes, frame 0 from the first fs sampled
    case.note(1, "link reset")
    case.status_check("no marker waits before the link reset")
    case.check(CHECK_OFF)
    case.write(RESET_CONTROL, 2, comment="link reset")
    case.wait_link(64)
    case.check(CHECK_ALL_ZERO)
    case.read(SPI_STATUS, 0b001, 0b011, status=0b0011)
    case.status_check("core runs during the link reset")
    case.emit(ALIGN, a=1, d=int(2.5 * LINK_PS))
    case.write(RESET_CONTROL, 0, comment="link reset ends 2.5 link cycles before an fs")
    case.check(CHECK_NORMAL, 1, 2)
    case.read(SPI_STATUS, 0b011, 0b011, status=0b0011, comment="first access after the link reset")
    case.wait_frames(3)

    # spi_cs_n: a write, a read and a take cut short
    case.note(2, "transactions cut short")
    case.write(TAKE_PLACEMENT, 0x155)
    case.emit(ABORT, a=TAKE_PLACEMENT, b=9, d=0x0AA, comment="write cut after edge 9")
    case.read(TAKE_PLACEMENT, 0x155, 0x3FF, comment="first access after cs_n")
    case.emit(ABORT, a=TAKE | 1 << 8, b=13, comment="read cut after edge 13")
    case.emit(ABORT, a=TAKE, b=6, d=ADD << 24 | 0x012 << 14 | 5, comment="take cut after edge 6")
    case.read(CORE_STATUS, 0, QUEUE_LEVEL | REPORT_LEVEL, comment="no take queued")

    # Core reset alone in mid-traffic
    case.note(3, "core reset")
    case.check(CHECK_OFF)
    case.write(RESET_CONTROL, 1, comment="core reset")
    case.write(TAKE, ADD << 24 | 0x012 << 14 | 0x0400, comment="dropped")
    case.read(CORE_STATUS, 0, status=0b0000)
    case.read(SPI_STATUS, 0b110, 0b111, status=0b0001, status_mask=0b0011)
    case.check(CHECK_ZERO_DATA)
    case.wait_link(300)
    case.write(RESET_CONTROL, 0)
    case.reset_model()
    case.emit(CLEAR_EXPECT)
    case.read(CORE_STATUS, 0, status=0b0000, comment="sweep running")
    case.wait_until_ready()
    case.read(TAKE_CYCLES, 0, comment="first access after the sweep")
    case.write(TAKE, ADD << 24 | 0x012 << 14 | 0x0400)
    case.queue.append((ADD, 0, 0x012, 0x0400, True))
    case.serve()
    case.read(CORE_STATUS, 1, QUEUE_LEVEL | PAGE | TAKE_OVERFLOW, comment="add waits for its group")
    case.check(CHECK_NORMAL)
    case.enable_irq()
    case.emit(WAIT_IRQ, a=1, d=12000)
    case.read_reports()
    case.read(SPI_STATUS, 0b111, 0b111)
    case.write(SPI_STATUS_CLEAR, 0b100)
    case.read(SPI_STATUS, 0b011, 0b111)
    live_routes(case, 8)

    # rst_n in mid-traffic, with a take queued
    case.note(4, "rst_n")
    case.write(TAKE, ADD << 24 | 0x013 << 14 | 0x0401)
    case.check(CHECK_OFF)
    # The link domain leaves reset at its second edge, and its clock then
    # stops until the core is ready, so that a marker event made from the
    # samples around the release would reach the core after its sweep
    case.emit(RESET_PIN, a=3, d=200,
              comment="field_marker high from before the release to link edge 2 after it, link clock then stopped")
    case.reset_model()
    case.emit(CLEAR_EXPECT)
    case.read(ID, CHIP_ID, status=0b0001, status_mask=0b1101, comment="first command after rst_n")
    case.read(RESET_CONTROL, 0, status=0b0001, status_mask=0b1101)
    case.read(SPI_STATUS, 0, 0b100, status=0b0001, status_mask=0b1101)
    case.wait_until_ready()
    case.read(CORE_STATUS, 0, SWAP_PENDING, comment="no marker event with the link clock stopped")
    case.emit(LINK_CLOCK, b=LINK_RESTART_CLEAR, c=16, d=1, comment="link clock restarted, 16 edges")
    case.read(CORE_STATUS, 0, SWAP_PENDING, comment="the marker, low from link edge 3 on, made no event")
    case.check(CHECK_NORMAL, 2, 2)
    case.status_check("all cleared after rst_n")
    case.read(CORE_CONTROL, 0)
    case.enable_irq()
    live_routes(case, 4)

    # Link resets with a marker waiting, then inside the copy-forward
    reset_swap(case)
    copy_breaks(case, RESET_BREAKS, link_reset_break)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# Link resets and frame syncs around a swap
# -----------------------------------------------------------------------------

# Edge 10 of a write to edge 10 of the next one
WRITE_LINK = 44

# Output slot, bit and link reset length in link cycles of each break of a copy-forward. Neighbouring slots are
# paired, one even and one odd, and each moved frame sync falls late in its slot.
RESET_BREAKS = [(2, 12, 60), (3, 6, 300), (4, 14, 400), (5, 8, 100), (8, 16, 140), (9, 2, 560), (12, 10, 45),
                (13, 18, 220)]
SYNC_BREAKS = [(2, 23), (3, 28), (6, 24), (7, 29), (10, 27), (11, 22)]


def diagonal_routes(count, start=0):
    """Routes toward egress m on middle m in slot order, with sources on input links 0 to 7."""
    return [(placement(index % MIDDLES, index // MIDDLES), index * 37 % 512, (index % MIDDLES) << 10 | index)
            for index in range(start, start + count)]


def add_route(case, route):
    where, source, dest = route
    outcome = case.take(ADD, 0, source, dest, comment=f"to ({middle_of(where)},{slot_of(where)})")
    assert outcome.writes[-1][0] == where, (case.name, where)
    case.read_reports()


def link_reset_break(case, slot, bit, hold):
    """Link reset from output slot `slot` of the frame that has just swapped; the link locks at the next frame."""
    case.emit(ALIGN, a=0, d=(2048 - 32 * slot - bit) * LINK_PS - LINK_PS // 2)
    case.check(CHECK_OFF)
    case.write(RESET_CONTROL, 2, comment=f"link reset at output slot {slot} bit {bit}, held {hold} link cycles")
    case.wait_link(hold - WRITE_LINK)
    case.write(RESET_CONTROL, 0)

    # Only the output frame of the reset goes unchecked from the write on. The link locks at the next frame sync,
    # and output frame 0 after it must be 0 in every slot.
    case.check(CHECK_NORMAL, 1, 1, zero_first=True)


def frame_sync_break(case, slot, bit):
    case.emit(FRAME_SYNC, d=2048 - 32 * slot - bit, comment=f"link_in_fs moved to output slot {slot} bit {bit}")


def copy_breaks(case, breaks, cut):
    """Breaks the copy-forward after each swap; the next swap puts the shadow page that it left on air."""
    common_start(case)
    case.grant({row_of(middle, middle): (1 << 64) - 1 for middle in range(MIDDLES)})
    case.bulk_adds(diagonal_routes(160))
    case.marker(comment="160 routes on air")
    extra = diagonal_routes(len(breaks) + 1, 160)
    for number, position in enumerate(breaks):
        case.note(number, f"copy-forward cut at output slot {position[0]} bit {position[1]}")
        add_route(case, extra[number])
        assert case.marker(MARKER_AFTER_FS_PS, soonest=False, poll=False, comment="swap at the next frame")
        cut(case, *position)
        case.swap_done("copy-forward done after the break")
    case.note(len(breaks), "last copy-forward on air")
    add_route(case, extra[-1])
    case.marker(MARKER_AFTER_FS_PS, soonest=False)
    case.wait_frames(1)


# Edge 10 of each link reset in link cycles after the boundary of input slot 24, when the marker is already seen
RESET_SWAP_POSITIONS = [25.25, 25.75, 26.25]


def reset_swap(case):
    common_start(case)
    routes = diagonal_routes(16 + len(RESET_SWAP_POSITIONS))
    case.grant(route_grants(routes))
    case.bulk_adds(routes[:16])
    case.marker(comment="16 routes on air")
    for number, position in enumerate(RESET_SWAP_POSITIONS):
        case.note(number, f"link reset {position} link cycles into an input slot")
        add_route(case, routes[16 + number])
        case.emit(MARKER, a=MARKER_HELD, d=MARKER_AFTER_FS_PS, comment="marker waits for the next frame")
        waiting = SWAP_PENDING | case.page << 22
        case.poll(CORE_STATUS, waiting, SWAP_PENDING | HOLD_BUSY | PAGE, comment="marker pending in the core")
        case.emit(ALIGN, a=1, d=int((2048 - 32 * 24 - position) * LINK_PS))
        case.check(CHECK_OFF)
        case.write(RESET_CONTROL, 2, comment="link reset")
        case.read(CORE_STATUS, waiting, SWAP_PENDING | HOLD_BUSY | PAGE, comment="no swap in the link reset")
        case.wait_link(64)
        case.check(CHECK_ALL_ZERO)
        case.wait_link(2048)
        case.read(CORE_STATUS, waiting, SWAP_PENDING | HOLD_BUSY | PAGE, comment="frame start passed in reset")

        # Released well ahead of the frame sync, so that every group has been on for 2,112 link cycles at frame 1
        case.emit(ALIGN, a=1, d=1000 * LINK_PS)
        case.write(RESET_CONTROL, 0)
        case.check(CHECK_NORMAL, 1, 1, zero_first=True)
        assert case.engine.swap()
        case.page ^= 1
        case.emit(SWAP, d=2, comment="swap at output frame 1 after the lock")
        case.swap_done()
    case.wait_frames(1)


# -----------------------------------------------------------------------------
# Memory BIST
# -----------------------------------------------------------------------------

def run_bist():
    case = Case("bist", "memory BIST, BIST refused while not ready, core reset during BIST", 1500)
    common_start(case)
    live_routes(case, 16)

    # Edge 10 of the BIST write falls in output slot 0, while every link sends its routed word
    case.emit(ALIGN, a=0, d=(2048 - 12) * LINK_PS)
    bist(case, "memory BIST with 16 routes live", routed=True)
    case.enable_irq()

    # The outputs stop in the last bits of output slot 0, then just after slot 1 is loaded
    for bit in (25, 27):
        live_routes(case, 32)
        case.emit(ALIGN, a=0, d=(2048 - bit) * LINK_PS)
        bist(case, f"memory BIST written at output slot 0 bit {bit}, 32 routes live", routed=True)
        case.enable_irq()

    # BIST started during a core reset is dropped
    case.note(1, "BIST while not ready")
    case.check(CHECK_OFF)
    case.write(RESET_CONTROL, 1)
    case.write(BIST_CONTROL, 1, comment="dropped")
    case.write(RESET_CONTROL, 0)
    case.reset_model()
    case.wait_until_ready()
    case.read(BIST_STATUS, 0, 0b01, comment="not running")
    case.write(SPI_STATUS_CLEAR, 0b100)
    case.check(CHECK_NORMAL, 1, 1)

    # Core reset during BIST stops it
    case.note(2, "core reset during BIST")
    case.write(BIST_CONTROL, 1)
    case.check(CHECK_OFF)
    case.wait_core(1000)
    case.read(BIST_STATUS, 0b01, 0b11, comment="running")
    case.write(RESET_CONTROL, 1)
    case.write(RESET_CONTROL, 0)
    case.reset_model()
    case.emit(CLEAR_EXPECT)
    case.wait_until_ready()
    case.read(BIST_STATUS, 0, comment="BIST stopped and cleared")
    case.check(CHECK_NORMAL, 1, 1)

    # A core reset inside a link reset leaves the core with no slot tick, and BIST must still run
    case.note(3, "BIST after a core reset inside a link reset")
    case.check(CHECK_OFF)
    case.write(RESET_CONTROL, 2, comment="link reset")
    case.wait_link(64)
    case.check(CHECK_ALL_ZERO)
    case.write(RESET_CONTROL, 3, comment="core reset as well")
    case.write(RESET_CONTROL, 2, comment="core reset ends, link still in reset")
    case.reset_model()
    case.emit(CLEAR_EXPECT)
    case.poll(SPI_STATUS, 0b001, 0b011, comment="core ready, link not")
    case.read(BIST_STATUS, 0, comment="first access after the core reset")
    case.write(BIST_CONTROL, 1)
    case.emit(BIST_WAIT, b=30000, d=ALL_PASS, comment="BIST done while the link is in reset")
    case.poll(SPI_STATUS, 0b001, 0b011, comment="sweep after BIST done")
    case.emit(ALIGN, a=1, d=int(2.5 * LINK_PS))
    case.write(RESET_CONTROL, 0, comment="link reset ends 2.5 link cycles before an fs")
    case.check(CHECK_NORMAL, 1, 2)
    case.read(SPI_STATUS, 0b011, 0b011, comment="first access after the link reset")
    case.enable_irq()
    live_routes(case, 8)
    case.finish()
    return case


def run_bist_fault():
    case = Case("bist_fault", "memory BIST with stuck-at cells from tests/cases/bist_fault.sv and +bist_fault", 400)
    common_start(case)
    faulty = 1 << 1 | 1 << 7 | 1 << 10
    bist(case, "cells stuck in sample bank 1, connection map 3 and the mirror", expected=ALL_PASS & ~faulty)
    case.enable_irq()
    live_routes(case, 8)
    case.finish()
    return case


# -----------------------------------------------------------------------------
# Registers, queue and reports
# -----------------------------------------------------------------------------

def run_control(depth):
    case = Case("control", "registers, queue overflow, take kinds, irq, read-back behind a waiting mirror write",
                2500, depth)
    common_start(case)

    case.note(1, "registers")
    case.read(ID, CHIP_ID)
    case.read(0x05, 0, comment="unlisted address")
    case.read(0x1F, 0, comment="unlisted address")
    case.write(TAKE_PLACEMENT, 0x2A5)
    case.read(TAKE_PLACEMENT, 0x2A5, 0x3FF)
    case.read(CORE_CONTROL, 1, 1)
    case.write(MIRROR_ROW, 0x37)
    case.poll(CORE_STATUS, READ_BACK_READY, READ_BACK_READY)
    case.read(MIRROR_ROW, 0x37, 0xFF)
    case.read(MIRROR_DATA_LO, 0)
    case.read(BIST_STATUS, 0, 0b11)
    case.read(TAKE_CYCLES, 0)
    case.read(REPORT_HI, 0)
    case.read(REPORT_LO, 0, comment="empty FIFO")
    case.status_check("after reset")
    case.probe_depth()

    # Take kinds
    case.note(2, "take kinds")
    case.grant({row_of(0, 3): 0b1111, row_of(1, 3): 0b1})
    case.measured_take(ADD, 0, 0x001, 3 << 10 | 0x001)
    case.measured_take(ADD, 0, 0x002, 3 << 10 | 0x002)
    case.measured_take(RESERVED, placement(0, 0), 0x003, 3 << 10 | 0x001)
    case.measured_take(RELEASE, placement(0, 0), 0, 3 << 10 | 0x099, comment="wrong destination")
    case.measured_take(REPLACE, placement(0, 1), 0x004, 3 << 10 | 0x099, comment="stale replace")
    case.measured_take(REPLACE, placement(0, 1), 0x005, 3 << 10 | 0x002, comment="replace into its own slot")
    case.marker(comment="replace switches at one swap")
    case.measured_take(RELEASE, placement(0, 0), 0, 3 << 10 | 0x001)
    case.marker(comment="release on air")
    case.measured_take(REPLACE, placement(0, 1), 0x006, 3 << 10 | 0x002, comment="replace to the free (0,0)")
    case.marker(comment="replace on air")
    case.wait_frames(1)

    # A replace waits for the group of its new source like an add
    where = next(place for place, route in enumerate(case.engine.table) if route == (0x006, 3 << 10 | 0x002))
    outcome = case.measured_take(REPLACE, where, 0x3C7, 3 << 10 | 0x002, comment="new source in group 3, which is off")
    assert outcome.group_wait
    case.marker(comment="group 3 source on air")

    # irq enable
    case.note(3, "irq enable")
    case.write(CORE_CONTROL, 0)
    case.irq_enabled = False
    case.take(RELEASE, placement(9, 9), 0, 0x123)
    case.quiesce()
    case.emit(WAIT_IRQ, a=0 | 1 << 1, d=300, comment="irq stays low while disabled")
    case.status_check("one report waits")
    case.enable_irq()
    case.emit(WAIT_IRQ, a=1, d=100)
    case.read_reports()
    case.emit(WAIT_IRQ, a=0, d=100)

    # Queue overflow while the FIFO has no room
    case.note(4, "queue overflow")
    for index in range(depth - REPORT_ROOM + 1):
        case.take(RESERVED, placement(8, 8), 0, 0x100 + index)
    case.quiesce()
    case.status_check("engine stopped on report room")
    for index in range(depth):
        case.take(RESERVED, placement(8, 8), 0, 0x200 + index)
    case.write(TAKE, RESERVED << 24 | 0x300, comment="dropped, queue full")
    case.read(CORE_STATUS, depth | (depth - REPORT_ROOM + 1) << 8 | TAKE_OVERFLOW,
              QUEUE_LEVEL | REPORT_LEVEL | TAKE_OVERFLOW)
    case.write(CORE_CONTROL, 1 | TAKE_OVERFLOW)
    case.read(CORE_STATUS, 0, TAKE_OVERFLOW)
    case.read_reports(2)
    while case.queue or case.fifo:
        case.read_reports(low_only=True)
    case.quiesce()
    case.status_check("queue and FIFO empty")

    # Refused clears of a slot written in this field fill the FIFO, which then wraps at entry 8
    case.note(5, "report FIFO full with its write pointer at entry 8")
    case.grant({row_of(6, 9): 1 << 20})
    outcome = case.measured_take(ADD, 0, 0x0D1, 9 << 10 | 0x0D1, comment="placed at (6,20), changed")
    assert outcome.writes[-1][0] == placement(6, 20)
    rows = [row_of(6, egress) for egress in range(EGRESSES)]
    case.grant({row: 1 << 20 for row in rows})
    lead = (8 - case.pushed) % case.depth
    for index in range(lead + case.depth):
        case.mirror_write(rows[index % len(rows)], 0)
        if index + 1 == lead:
            case.read_reports(present=True)
    assert case.pushed % case.depth == 8 and len(case.fifo) == case.depth
    case.read(CORE_STATUS, case.depth << 8, REPORT_LEVEL, comment="FIFO full")

    # A refused mirror write and a take meet the full FIFO: both wait for room, and no report is lost or changed
    case.note(6, "refused mirror write and take against the full FIFO")
    case.write(MIRROR_ROW, rows[0])
    case.write(MIRROR_DATA_HI, 0)
    case.write(MIRROR_DATA_LO, 0, comment="refused clear, waits for room for one report")
    refused = case.engine.mirror_write(rows[0], 0)
    assert len(refused) == 1
    case.take(RESERVED, placement(8, 8), 0, 0x3FF, defer=True, comment="waits for room for five reports")
    case.read(CORE_STATUS, 1 | case.depth << 8 | MIRROR_PENDING, QUEUE_LEVEL | REPORT_LEVEL | MIRROR_PENDING,
              comment="both wait")
    case.read_reports(1, present=True)
    case.fifo += refused
    case.pushed += len(refused)
    case.poll(CORE_STATUS, 1 | case.depth << 8, QUEUE_LEVEL | REPORT_LEVEL | MIRROR_PENDING,
              comment="mirror write applied into the last free entry, the take still waits")
    case.read_reports(present=True)
    case.read_reports()
    case.status_check("queue and FIFO empty")

    # Edge 10 of a take before the read of output slot 60 can begin, then inside the read of slots 60 to 63
    case.note(7, "take blackout")
    stale = placement(8, 8)
    case.write(TAKE_PLACEMENT, stale)
    case.placement_register = stale
    for lead, held in ((BLACKOUT_BEFORE_LINK, False), (BLACKOUT_INSIDE_LINK, True)):
        case.emit(ALIGN, a=0, d=lead * LINK_PS)
        case.measured_take(RESERVED, stale, 0, 0x3A0 + lead % 16, held=held,
                           comment=f"TAKE edge 10 at {lead} link cycles before the output frame")

    read_back_waits(case)
    case.finish()
    return case


def read_back_waits(case):
    common_start(case)
    row = row_of(5, 9)
    every = (1 << 64) - 1
    case.grant({row: every})
    case.measured_take(ADD, 0, 0x0C5, 9 << 10 | 0x0C5, comment="placed at (5,0), written in this field")

    # Refused clears of slot 0 until one waits for room, which fills the FIFO at any built depth. A clear also
    # waits through the take blackout, so each is given time to pass it before the test.
    cleared = every & ~1
    refused = case.engine.mirror_write(row, cleared)
    assert refused == [refused_word(row, 0)]

    def refusal():
        case.emit(REPORT, a=2, c=refused[0] >> 32, d=refused[0] & 0xFFFFFFFF, comment=describe(refused[0]))

    start = len(case.lines)
    case.write(MIRROR_ROW, row)
    case.write(MIRROR_DATA_HI, cleared >> 32)
    case.write(MIRROR_DATA_LO, cleared & 0xFFFFFFFF, comment="refused clear of slot 0")
    case.wait_core(250)
    case.emit(LOOP, a=CORE_STATUS, b=len(case.lines) - start, c=MIRROR_PENDING, d=MIRROR_PENDING, comment="until a clear waits")
    refusal()
    case.poll(CORE_STATUS, 0, MIRROR_PENDING, comment="the clear that waited takes the room, FIFO full")

    # A new row waits for room, then a read-back of the row is asked for
    value = 0xF0F0F0F0_3C3C3C3C
    assert case.engine.mirror_write(row, value) == refused
    case.write(MIRROR_ROW, row)
    case.write(MIRROR_DATA_HI, value >> 32)
    case.write(MIRROR_DATA_LO, value & 0xFFFFFFFF, comment="waits for room")
    case.read(CORE_STATUS, MIRROR_PENDING, MIRROR_PENDING)
    case.write(MIRROR_ROW, row, comment="read-back behind the waiting write")
    for cycles in (300, 2000):
        case.wait_core(cycles)
        case.read(CORE_STATUS, MIRROR_PENDING, QUEUE_LEVEL | MIRROR_PENDING | READ_BACK_READY,
                  comment="read-back waits")
    refusal()
    case.poll(CORE_STATUS, READ_BACK_READY, MIRROR_PENDING | READ_BACK_READY, comment="write applied, read-back done")
    kept = case.engine.mirror[row]
    assert kept == value | 1
    case.read(MIRROR_DATA_HI, kept >> 32)
    case.read(MIRROR_DATA_LO, kept & 0xFFFFFFFF, comment="slot 0 kept")

    # Every report left is the same refusal
    start = len(case.lines)
    refusal()
    case.emit(LOOP, a=CORE_STATUS, b=len(case.lines) - start, c=REPORT_LEVEL, d=0, comment="until the FIFO is empty")
    case.status_check("queue and FIFO empty")
    case.read_back(row, kept)


RUNS = [run_full_load, run_quarter_load, run_idle, run_chains, run_marker, run_candidates, run_resets, run_bist,
        run_power_up, run_bist_fault]
DEPTH_RUNS = [run_control, run_salvo]


def branched(deep, shallow):
    """One stream for both built depths: the common part up to the probe, then a branch to the shallow part."""
    split = next(index for index, line in enumerate(deep.lines) if line.startswith(f"{PROBE:02x}")) + 1
    assert deep.lines[:split] == shallow.lines[:split], deep.name
    target = split + 1 + len(deep.lines) - split
    branch = f"{BRANCH << 120 | (shallow.depth - REPORT_ROOM + 1) << 96 | target:032x}  // built with depth {shallow.depth}"
    return deep.lines[:split] + [branch] + deep.lines[split:] + shallow.lines[split:]


def main():
    only = sys.argv[1:]
    for run in RUNS:
        Case.default_depth = 16
        shallow = run()
        Case.default_depth = QUEUE_DEPTH
        case = run()
        assert shallow.lines == case.lines, f"{case.name} depends on the queue depth"
        if only and case.name not in only:
            continue
        path = case.save()
        print(f"{path.name}: {len(case.lines)} commands")
    for run in DEPTH_RUNS:
        deep, shallow = run(32), run(16)
        if only and deep.name not in only:
            continue
        path = deep.save(branched(deep, shallow))
        print(f"{path.name}: {len(deep.lines)} and {len(shallow.lines)} commands")


if __name__ == "__main__":
    main()
