# -----------------------------------------------------------------------------
# xpt_model.py    Reference model of the path setup engine and frames
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

SLOTS = 64
MIDDLES = 16
EGRESSES = 16
PLACEMENTS = MIDDLES * SLOTS
MAX_MOVES = 4
QUEUE_DEPTH = 32
REPORT_ROOM = 5

# Take kinds
ADD, RELEASE, REPLACE, RESERVED = range(4)

# Report kinds
PLACED, MOVED, RELEASED, STALE, BLOCKED, REFUSED = range(6)
KIND_NAMES = ["PLACED", "MOVED", "RELEASED", "STALE", "BLOCKED", "REFUSED"]


def placement(middle, slot):
    return middle << 6 | slot


def middle_of(place):
    return place >> 6


def slot_of(place):
    return place & 63


def egress_of(dest):
    return dest >> 10


def group_of(source):
    return source >> 8


def row_of(middle, egress):
    return middle << 4 | egress


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def report_word(kind, switch=0, source=0, dest=0, old=0, new=0, sequence=0):
    return (kind << 61 | switch << 58 | source << 48 | dest << 34 | old << 24
            | new << 14 | sequence)


def refused_word(row, slot):
    return REFUSED << 61 | row << 40 | slot << 34


def describe(word):
    kind = word >> 61
    name = KIND_NAMES[kind] if kind < len(KIND_NAMES) else f"kind{kind}"
    if kind == REFUSED:
        return f"{name} row {word >> 40 & 255:#04x} slot {word >> 34 & 63}"
    return (f"{name} sf {word >> 58 & 7} src {word >> 48 & 1023:#05x} dest {word >> 34 & 0x3FFF:#06x}"
            f" old {word >> 24 & 1023:#05x} new {word >> 14 & 1023:#05x} seq {word & 255}")


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

@dataclass
class Entry:
    valid: bool = False
    hold: int = 0
    source: int = 0


@dataclass
class Outcome:
    reports: list = field(default_factory=list)
    writes: list = field(default_factory=list)      # (placement, Entry) written into the shadow page
    moves: int = 0
    repack: bool = False
    group_wait: bool = False


class Engine:
    """Shadow-side state of the engine, the two map pages and the route table."""

    def __init__(self):
        self.sequence = 0
        self.reset()

    def reset(self, keep_sequence=False):
        sequence = self.sequence
        self.mirror = [0] * 256
        self.used = [False] * PLACEMENTS
        self.tag = [0] * PLACEMENTS
        self.changed = [False] * PLACEMENTS
        self.table = [None] * PLACEMENTS          # (source, dest) of the route at each placement
        self.shadow = [Entry() for _ in range(PLACEMENTS)]
        self.active = [Entry() for _ in range(PLACEMENTS)]
        self.old = [Entry() for _ in range(PLACEMENTS)]
        self.shadow_written = False
        self.page = 0
        self.hold_frames = 0
        self.sequence = sequence if keep_sequence else 0

    # -------------------------------------------------------------------------
    # Mirror
    # -------------------------------------------------------------------------

    def granted(self, place, egress):
        return self.mirror[row_of(middle_of(place), egress)] >> slot_of(place) & 1 == 1

    def free(self, place, egress, extra=None):
        if not self.granted(place, egress):
            return False
        if place == extra:
            return True
        return not self.used[place] and not self.changed[place]

    def candidate(self, place, egress):
        return self.granted(place, egress) and self.used[place] and not self.changed[place]

    def mirror_write(self, row, value):
        middle, egress = row >> 4, row & 15
        old = self.mirror[row]
        kept = 0
        for slot in range(SLOTS):
            if old >> slot & 1 and not value >> slot & 1:
                place = placement(middle, slot)
                if self.used[place] and self.tag[place] == egress or self.changed[place]:
                    kept |= 1 << slot
        self.mirror[row] = value | kept
        if kept:
            lowest = (kept & -kept).bit_length() - 1
            return [refused_word(row, lowest)]
        return []

    # -------------------------------------------------------------------------
    # Search
    # -------------------------------------------------------------------------

    def free_search(self, egress, extra=None):
        for middle in range(MIDDLES):
            for slot in range(SLOTS):
                place = placement(middle, slot)
                if self.free(place, egress, extra):
                    return place
        return None

    def granted_slots(self, egress):
        return [place for place in range(PLACEMENTS) if self.granted(place, egress)]

    def move_distance(self, extra=None):
        """Fewest moves that empty each used, unchanged slot, ignoring that a chain uses a slot once."""
        grants = [self.granted_slots(egress) for egress in range(EGRESSES)]
        distance = [None] * PLACEMENTS
        movable = [place for place in range(PLACEMENTS) if self.used[place] and not self.changed[place]
                   and place != extra]
        for level in range(1, MAX_MOVES + 1):
            for place in movable:
                if distance[place] is not None:
                    continue
                egress = self.tag[place]
                for target in grants[egress]:
                    if middle_of(target) == middle_of(place):
                        continue
                    if self.free(target, egress, extra) and level == 1:
                        distance[place] = 1
                        break
                    if level > 1 and distance[target] is not None and distance[target] < level:
                        distance[place] = level
                        break
        return distance, grants

    def chains(self, egress, extra=None):
        """Every chain of 1 to 4 moves that empties a slot granted toward egress.

        A chain is [s0, s1, ..., sk]: the new route takes s0, the route at s(j-1) moves to sj,
        and sk is free toward the egress of the route that moves into it.
        """
        distance, grants = self.move_distance(extra)
        found = []

        def extend(path):
            here = path[-1]
            egress_here = self.tag[here]
            left = MAX_MOVES - (len(path) - 1)
            for target in grants[egress_here]:
                if target in path or middle_of(target) == middle_of(here):
                    continue
                if self.free(target, egress_here, extra):
                    found.append(path + [target])
                elif (left > 1 and self.used[target] and not self.changed[target] and target != extra
                      and distance[target] is not None and distance[target] <= left - 1):
                    extend(path + [target])

        for start in grants[egress]:
            if self.candidate(start, egress) and start != extra and distance[start] is not None:
                extend([start])
        return found

    # -------------------------------------------------------------------------
    # Takes
    # -------------------------------------------------------------------------

    def group_on(self, group):
        return any(entry.valid and group_of(entry.source) == group for entry in self.active + self.shadow)

    def write_entry(self, outcome, place, valid, hold, source):
        entry = Entry(valid, hold, source)
        self.shadow[place] = entry
        self.changed[place] = True
        self.shadow_written = True
        outcome.writes.append((place, Entry(valid, hold, source)))

    def add(self, outcome, source, dest, sequence, extra=None, unique=True):
        egress = egress_of(dest)
        place = self.free_search(egress, extra)
        if place is not None:
            self.used[place] = True
            self.tag[place] = egress
            self.table[place] = (source, dest)
            hold = self.shadow[place].hold if place == extra else 0
            self.write_entry(outcome, place, True, hold, source)
            outcome.reports.append(report_word(PLACED, 0, source, dest, 0, place, sequence))
            return
        found = self.chains(egress, extra)
        if not found:
            outcome.reports.append(report_word(BLOCKED, 0, source, dest, 0, 0, sequence))
            return
        # The search goes level by level, so only the shortest chains compete
        shortest = min(len(chain) for chain in found)
        found = [chain for chain in found if len(chain) == shortest]
        if unique and len(found) != 1:
            raise ValueError(f"repack toward egress {egress} has {len(found)} shortest chains: {found[:4]}")
        chain = found[0]
        moves = len(chain) - 1
        outcome.repack = True
        outcome.moves = moves
        routes = [self.table[place] for place in chain[:-1]]
        tags = [self.tag[place] for place in chain[:-1]]

        # Move 1 goes into the free end; the slot left by move j takes the next route with hold j
        for number in range(1, moves + 1):
            index = moves - number
            route_source, route_dest = routes[index]
            target = chain[index + 1]
            self.used[target] = True
            self.tag[target] = tags[index]
            self.table[target] = (route_source, route_dest)
            hold = number - 1
            if target == extra:
                hold = max(hold, self.shadow[target].hold)
            self.write_entry(outcome, target, True, hold, route_source)
            outcome.reports.append(report_word(MOVED, hold, route_source, route_dest, chain[index], target,
                                               sequence))
        start = chain[0]
        self.used[start] = True
        self.tag[start] = egress
        self.table[start] = (source, dest)
        self.write_entry(outcome, start, True, moves, source)
        outcome.reports.append(report_word(PLACED, moves, source, dest, 0, start, sequence))

    def release(self, outcome, place, dest, sequence):
        route = self.table[place]
        if route is None or route[1] != dest:
            outcome.reports.append(report_word(STALE, 0, 0, dest, place, 0, sequence))
            return False
        source = route[0]
        self.table[place] = None
        self.used[place] = False
        entry = self.shadow[place]
        self.write_entry(outcome, place, False, entry.hold, entry.source)
        outcome.reports.append(report_word(RELEASED, 0, source, dest, place, 0, sequence))
        return True

    def take(self, kind, place=0, source=0, dest=0, unique=True):
        sequence = self.sequence
        self.sequence = (self.sequence + 1) & 255
        outcome = Outcome()
        if kind == ADD:
            outcome.group_wait = not self.group_on(group_of(source))
            self.add(outcome, source, dest, sequence, unique=unique)
        elif kind == RELEASE:
            self.release(outcome, place, dest, sequence)
        elif kind == REPLACE:
            if self.release(outcome, place, dest, sequence):
                outcome.group_wait = not self.group_on(group_of(source))
                self.add(outcome, source, dest, sequence, extra=place, unique=unique)
        else:
            outcome.reports.append(report_word(STALE, 0, 0, dest, place, 0, sequence))
        return outcome

    # -------------------------------------------------------------------------
    # Page swap
    # -------------------------------------------------------------------------

    def swap(self):
        """Swap at a marker; returns False when the marker is consumed with nothing to swap."""
        if not self.shadow_written:
            return False
        self.old = self.active
        self.active = [Entry(entry.valid, entry.hold, entry.source) for entry in self.shadow]
        self.hold_frames = max(entry.hold for entry in self.active)
        self.page ^= 1
        self.copy_forward()
        return True

    def copy_forward(self):
        self.shadow = [Entry(entry.valid, 0, entry.source) for entry in self.active]
        self.changed = [False] * PLACEMENTS
        self.shadow_written = False

    def output_entry(self, place, frame):
        """Entry read for a placement in output frame `frame` after the last swap."""
        entry = self.active[place]
        if entry.hold > frame:
            return self.old[place]
        return entry

    def frame_zero_differs(self):
        """True when output frame 0 after a swap differs somewhere from the frame before it."""
        for place in range(PLACEMENTS):
            entry = self.shadow[place]
            current = self.output_entry(place, 99)
            if entry.hold == 0 and (entry.valid, entry.source) != (current.valid, current.source):
                if entry.valid or current.valid:
                    return True
        return False


# -----------------------------------------------------------------------------
# Link words
# -----------------------------------------------------------------------------

def link_word(frame, link, slot):
    """Word that the bench sends in a frame, link and slot; never 0."""
    tag = (frame & 1023) << 10 | link << 6 | slot
    mix = (frame * 0x9E5 ^ link * 0x2B3 ^ slot * 0x61 ^ frame >> 3) & 0x7FF
    return 1 << 31 | mix << 20 | tag


def output_frame(engine, frame_after_swap, input_frame, enabled=0xFFFF):
    """Words of every output link and slot in one output frame, given the input frame it carries."""
    words = {}
    for place in range(PLACEMENTS):
        entry = engine.output_entry(place, frame_after_swap)
        word = 0
        if entry.valid:
            link, slot = entry.source >> 6, entry.source & 63
            if enabled >> link & 1:
                word = link_word(input_frame, link, slot)
        words[place] = word
    return words
