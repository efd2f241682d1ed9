# ----------------------------------------------------------------------------
# csu_model.py : reference model of the coincidence sorter
# ----------------------------------------------------------------------------
"""Reference model of the coincidence sorter, from the interface specification.

The model takes the register settings and a list of phases, each a list of
singles, with link resets between them, and returns the records of both
windows and the eleven counters. It works on the order of events, not on
cycles. Where the outcome depends on cycle timing it makes the following
assumptions, and ``timing_variants`` lists the alternatives that a case must
be insensitive to.

* A run starts after a core reset, so its first single only loads the root
  reference. A link reset (``LinkReset``) comes between two phases or after
  the last one, either once the phase before it has drained or while that
  phase is stopped behind the first module that has sent its last single.
  In the second case every later single of the phase is lost. The reset
  leaves the reference invalid, so the next single at the root is a
  restart, and it leaves the windows and the delay buffer as they are.
* A link reset clears the idle timers, so every module stays non-idle for
  ``idle_cycles`` after it. A phase sent straight after the reset is
  therefore merged in time order like any other phase.
* Every module that sends in a phase leaves its idle state before any single
  of that phase is visible to the merge, so the merge within a phase is exact:
  time order, equal timestamps by module number. A module that runs empty
  within a phase stays non-idle because idle_cycles is large.
* Between phases every module is idle, both windows have closed their groups,
  and the delayed window has taken every released copy and prompt copy. After
  a link reset the windows may instead close their groups at the restart,
  which gives the same records.
* A restart is expected only at the first single of a phase. A restart while
  copies wait for the delayed window is reported as timing dependent. Under
  the inserted rule of release 2.0 the delayed window first takes every
  waiting item and closes its groups, so such a restart gives one result.
* Under the inserted rule a copy of tick T is released by the first accepted
  single later than T, and at idle and at a restart every copy of a tick no
  later than the newest accepted one is released. Copies of later ticks stay
  in the delay buffer at idle.
* A restart single rejected by the energy gate still restarts the time base.
  It leaves the prompt stream without a newest timestamp until the next
  accepted single, so no copy is released before then.
* Delay buffer occupancy counts a copy from its write until its release. The
  copies released by a prompt single leave before that single's own copy is
  written. Both points are timing details of the hardware, so a case must not
  depend on them.
* Prompt-copy FIFO occupancy follows a cycle schedule in which the prompt
  window takes one single every ``prompt_interval`` cycles, and the delayed
  window takes up to two items a cycle, in time order, each no earlier than
  ``latency`` cycles after it was written or released. Once a module has sent
  its last single of the phase, the next single arrives no earlier than
  ``idle_cycles`` later, because the merge waits for that module to go idle.
  Holds of either window (record backpressure, multiple buffer) are not
  modelled, since the prompt window waits for the FIFO while the delayed
  window is held by its record path.
* A delayed group frees its place when it closes. The hold of the delayed
  window's input while closed groups still wait for the record queue is not
  modelled, so ``group_drops`` does not depend on the record path.
"""

import os
import re
from collections import deque
from dataclasses import dataclass, field, replace

MASK32 = 0xFFFF_FFFF
MODULES = 32
DELAY_DEPTH = 256
COPY_FIFO_DEPTH = 16
TAKE_PER_CYCLE = 2
DELAYED_GROUPS = 9
STAGE_PROMPTS = 4
STAGE_DELAYED = 3

# Grouping rules of the delayed window
MERGED_RULE = "merged"
INSERTED_RULE = "inserted"
DELAYED_RULES = (MERGED_RULE, INSERTED_RULE)

COUNTER_NAMES = (
    "singles_in",
    "energy_rejects",
    "late_singles",
    "restarts",
    "prompt_records",
    "delayed_records",
    "multiples",
    "window_overflows",
    "delayed_overflows",
    "delay_drops",
    "copy_drops",
    "group_drops",
)

TYPE_DELAYED = 1 << 0
TYPE_MULTIPLE = 1 << 1
TYPE_SIZE_LSB = 7


# ----------------------------------------------------------------------------
# Package constants
# ----------------------------------------------------------------------------

def read_window_depth(package_path=None):
    """Return WINDOW_DEPTH from the RTL package, and fail if it is missing."""
    if package_path is None:
        here = os.path.dirname(os.path.abspath(__file__))
        package_path = os.path.join(here, "..", "rtl", "csu_pkg.sv")
    with open(package_path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise RuntimeError(f"WINDOW_DEPTH not found in {package_path}")
    depth = int(match.group(1))
    if not 8 <= depth <= 16:
        raise RuntimeError(f"WINDOW_DEPTH {depth} outside 8..16")
    return depth


WINDOW_DEPTH = read_window_depth()


# ----------------------------------------------------------------------------
# Time and ring arithmetic
# ----------------------------------------------------------------------------

def signed_difference(a, b):
    """Return a - b as a signed 32-bit value."""
    difference = (a - b) & MASK32
    return difference - (1 << 32) if difference & 0x8000_0000 else difference


def ring_distance(a, b):
    distance = abs(a - b)
    return min(distance, MODULES - distance)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    window_width: int = 8
    delay_offset: int = 0x100
    energy_low: int = 0
    energy_high: int = 0xFFF
    ring_min: int = 0
    policy: int = 0
    idle_cycles: int = 0x400
    restart_ticks: int = 0x0100_0000

    def registers(self):
        """WINDOW, DELAY, ENERGY, SELECT, IDLE and RESTART register values."""
        return [
            self.window_width & 0x7FFF,
            self.delay_offset & 0xFFFF,
            (self.energy_low & 0xFFF) | ((self.energy_high & 0xFFF) << 16),
            (self.ring_min & 0x1F) | ((self.policy & 0x3) << 8),
            self.idle_cycles & 0xFFFF,
            self.restart_ticks & MASK32,
        ]

    @classmethod
    def from_registers(cls, words):
        window, delay, energy, select, idle, restart = words[:6]
        return cls(
            window_width=window & 0x7FFF,
            delay_offset=delay & 0xFFFF,
            energy_low=energy & 0xFFF,
            energy_high=(energy >> 16) & 0xFFF,
            ring_min=select & 0x1F,
            policy=(select >> 8) & 0x3,
            idle_cycles=idle & 0xFFFF,
            restart_ticks=restart & MASK32,
        )


# ----------------------------------------------------------------------------
# Singles and records
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Single:
    """A single as a module sends it; flags holds the link flags [2:0]."""
    module: int
    ts: int
    addr: int = 0
    energy: int = 0
    flags: int = 0

    def link_word(self):
        """{addr, energy, flags} as sent on the link, flags [7:3] zero."""
        return ((self.addr & 0xFFF) << 20) | ((self.energy & 0xFFF) << 8) | (self.flags & 0x7)

    def core_word(self):
        """{addr, energy, flags} inside the core, module number in flags [7:3]."""
        return self.link_word() | ((self.module & 0x1F) << 3)


@dataclass(frozen=True)
class Member:
    """A window entry: the single, its window timestamp and its origin."""
    single: Single
    ts: int
    delayed: bool = False


def make_record(first, second, members, multiple, delayed):
    record_type = (members & 0x1F) << TYPE_SIZE_LSB
    if multiple:
        record_type |= TYPE_MULTIPLE
    if delayed:
        record_type |= TYPE_DELAYED
    dt = signed_difference(second.ts, first.ts) & 0xFFFF
    return ((first.ts & MASK32) << 96
            | first.single.core_word() << 64
            | record_type << 48
            | dt << 32
            | second.single.core_word())


def decode_record(record):
    """Split a 128-bit record into its fields, for reports and tests."""
    record_type = (record >> 48) & 0xFFFF
    dt = (record >> 32) & 0xFFFF
    if dt & 0x8000:
        dt -= 0x10000
    first_word = (record >> 64) & MASK32
    second_word = record & MASK32
    return {
        "first_ts": (record >> 96) & MASK32,
        "first_module": (first_word >> 3) & 0x1F,
        "first_energy": (first_word >> 8) & 0xFFF,
        "dt": dt,
        "second_module": (second_word >> 3) & 0x1F,
        "second_energy": (second_word >> 8) & 0xFFF,
        "delayed": record_type & TYPE_DELAYED != 0,
        "multiple": record_type & TYPE_MULTIPLE != 0,
        "members": (record_type >> TYPE_SIZE_LSB) & 0x1F,
    }


# ----------------------------------------------------------------------------
# Pair test and policy
# ----------------------------------------------------------------------------

def pair_in_window(config, first, second):
    """Time and ring tests of a pair, first member earlier in join order."""
    if signed_difference(second.ts, first.ts) > config.window_width:
        return False
    return ring_distance(first.single.module, second.single.module) >= config.ring_min


def resolve(members, policy, pair_valid):
    """Pairs (i, j) that a closed group of two or more members gives."""
    count = len(members)
    pairs = [(i, j)
             for i in range(count)
             for j in range(i + 1, count)
             if pair_valid(members[i], members[j])]
    if count == 2 or policy == 1:
        return pairs
    if policy != 2 or not pairs:
        return []

    # Ties go to the smallest i, then the smallest j
    best = pairs[0]
    best_sum = members[best[0]].single.energy + members[best[1]].single.energy
    for i, j in pairs[1:]:
        energy_sum = members[i].single.energy + members[j].single.energy
        if energy_sum > best_sum:
            best = (i, j)
            best_sum = energy_sum
    return [best]


# ----------------------------------------------------------------------------
# Coincidence window
# ----------------------------------------------------------------------------

class Window:
    """Sliding group rule, pair test and multiples policy of one window."""

    def __init__(self, config, depth, delayed):
        self.config = config
        self.depth = depth
        self.delayed = delayed
        self.members = []
        self.records = []
        self.overflows = 0
        self.multiples = 0

    def pair_valid(self, first, second):
        if not pair_in_window(self.config, first, second):
            return False
        if self.delayed:
            return first.delayed and not second.delayed
        return True

    def push(self, member):
        if self.members:
            gap = signed_difference(member.ts, self.members[-1].ts)
            if gap > self.config.window_width:
                self.close()
        self.members.append(member)

        # Full group closes as a multiple with this single
        if len(self.members) == self.depth:
            self.overflows += 1
            self.close()

    def close(self):
        members = self.members
        self.members = []
        count = len(members)
        if count < 2:
            return
        if count > 2 and not self.delayed:
            self.multiples += 1
        for i, j in resolve(members, self.config.policy, self.pair_valid):
            self.emit(members[i], members[j], count, count > 2)

    def emit(self, first, second, count, multiple):
        self.records.append(make_record(first, second, count, multiple, self.delayed))


# ----------------------------------------------------------------------------
# Delayed window of release 2.0
# ----------------------------------------------------------------------------

class DelayedGroup:
    """The group of one delayed copy, the copy at index place."""

    def __init__(self, members):
        self.members = members
        self.place = len(members) - 1


class InsertedWindow:
    """Delayed window that forms one group for each delayed copy.

    Prompt copies are grouped as the prompt window groups prompt singles. A
    delayed copy takes the group that it would form as a prompt single at its
    place, later prompt copies join it, and other delayed copies never do.

    The window keeps the prompt copies of the newest tick, up to
    STAGE_PROMPTS, until a later item shows that every delayed copy of that
    tick has come. A delayed copy of the tick is placed after the r of them
    that sort before it by module and address, up to STAGE_DELAYED copies of
    a tick that has prompt copies. The tick then enters in place order,
    copies at one place in arrival order. A delayed copy of a tick with more
    prompt copies, and every delayed copy beyond the first STAGE_DELAYED of a
    tick that has prompt copies, is left out and counted in ``group_drops``.
    A tick with no prompt copy keeps all its copies, each in a group of its
    own.
    """

    def __init__(self, config, depth, limit, lookahead=None):
        self.config = config
        self.depth = depth
        self.limit = limit
        self.lookahead = lookahead if lookahead is not None else (lambda: None)
        self.stage_prompts = []
        self.stage_delayed = []
        self.crowded = False
        self.prompt_group = []
        self.groups = []
        self.records = []
        self.overflows = 0
        self.group_drops = 0
        self.occupancy = {}

    def within(self, later, earlier):
        return signed_difference(later.ts, earlier.ts) <= self.config.window_width

    def pair_valid(self, first, second):
        return pair_in_window(self.config, first, second)

    # Arrival in merged order
    def push(self, member):
        stage_tick = self.stage_prompts[0].ts if self.stage_prompts else None
        if member.delayed:
            if member.ts == stage_tick:
                self.stage_copy(member)
                return
            # No prompt copy of this tick: the copy stands after every item
            self.flush(self.lookahead())
            self.enter(member, self.lookahead())
            return
        if member.ts == stage_tick:
            if len(self.stage_prompts) == STAGE_PROMPTS:
                self.crowded = True
                self.join(self.stage_prompts.pop(0))
            self.stage_prompts.append(member)
            return
        self.flush(member)
        self.stage_prompts = [member]

    def stage_copy(self, copy):
        if self.crowded or len(self.stage_delayed) == STAGE_DELAYED:
            self.group_drops += 1
            return
        key = (copy.single.module, copy.single.addr)
        rank = sum(1 for prompt in self.stage_prompts if (prompt.single.module, prompt.single.addr) < key)
        self.stage_delayed.append((rank, copy))

    def flush(self, following):
        """Enter the staged tick in place order, following being the next prompt copy."""
        prompts = self.stage_prompts
        sequence = []
        for place in range(len(prompts) + 1):
            sequence += [copy for rank, copy in self.stage_delayed if rank == place]
            if place < len(prompts):
                sequence.append(prompts[place])
        self.stage_prompts = []
        self.stage_delayed = []
        self.crowded = False
        for index, member in enumerate(sequence):
            if member.delayed:
                later = next((item for item in sequence[index + 1:] if not item.delayed), following)
                self.enter(member, later)
            else:
                self.join(member)

    # Sequential rule
    def enter(self, copy, following):
        # A group that cannot gain the next prompt copy closes at it. No group
        # closes in between, so it closes here with the same records.
        if following is not None:
            kept = []
            for group in self.groups:
                if self.within(following, group.members[-1]):
                    kept.append(group)
                else:
                    self.finish(group)
            self.groups = kept

        members = [copy]
        if self.prompt_group and self.within(copy, self.prompt_group[-1]):
            members = self.prompt_group + [copy]
        full = len(members) == self.depth
        needs_group = not full and (following is None or self.within(following, copy))
        gaining = len(self.groups)
        tally = self.occupancy.setdefault(gaining, [0, 0])
        tally[0 if needs_group else 1] += 1

        # A copy that fills its group closes it at once, and being the last
        # member it gives no record
        if full:
            self.overflows += 1
            return
        if not needs_group:
            return
        if self.limit is not None and gaining >= self.limit:
            self.group_drops += 1
            return
        self.groups.append(DelayedGroup(members))

    def gain(self, group, prompt):
        """Add a prompt copy to a group, and return whether it stays open."""
        if not self.within(prompt, group.members[-1]):
            self.finish(group)
            return False
        group.members.append(prompt)
        if len(group.members) == self.depth:
            self.overflows += 1
            self.finish(group)
            return False
        return True

    def join(self, prompt):
        # Groups that close together leave in the order of their copies
        self.groups = [group for group in self.groups if self.gain(group, prompt)]

        if self.prompt_group and not self.within(prompt, self.prompt_group[-1]):
            self.prompt_group = []
        self.prompt_group = self.prompt_group + [prompt]
        if len(self.prompt_group) == self.depth:
            self.prompt_group = []

    def finish(self, group):
        members = group.members
        count = len(members)
        if count < 2:
            return
        for i, j in resolve(members, self.config.policy, self.pair_valid):
            if i == group.place:
                self.records.append(make_record(members[i], members[j], count, count > 2, True))

    def close(self):
        self.flush(None)
        for group in self.groups:
            self.finish(group)
        self.groups = []
        self.prompt_group = []


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

def merge_phase(singles):
    """Time-ordered merge of one phase, equal timestamps by module number.

    Each module's singles keep their list order. The heads are compared with
    the wrap-aware rule, so the phase may cross 2^32 as long as it spans less
    than 2^31 ticks.
    """
    queues = [deque() for _ in range(MODULES)]
    for single in singles:
        if not 0 <= single.module < MODULES:
            raise ValueError(f"module {single.module} out of range")
        queues[single.module].append(single)

    for module, queue in enumerate(queues):
        previous = None
        for single in queue:
            if previous is not None and signed_difference(single.ts, previous.ts) < 0:
                raise ValueError(f"module {module} singles out of time order at ts {single.ts:#x}")
            previous = single

    merged = []
    while True:
        oldest = None
        for module in range(MODULES):
            if not queues[module]:
                continue
            if oldest is None or signed_difference(queues[module][0].ts, queues[oldest][0].ts) < 0:
                oldest = module
        if oldest is None:
            return merged
        merged.append(queues[oldest].popleft())


def backlog_reach(ordered):
    """Singles of a merged phase that pass the root before the merge stops.

    The merge stops behind the first module that has sent its last single of
    the phase while others still have singles, until that module turns idle.
    """
    last_of_module = {single.module: index for index, single in enumerate(ordered)}
    for index, single in enumerate(ordered[:-1]):
        if last_of_module[single.module] == index:
            return index + 1
    raise ValueError("phase never stops the merge, so no link reset can cut it")


# ----------------------------------------------------------------------------
# Link reset
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class LinkReset:
    """A link reset after the phase before it in a run's list.

    With backed_up set, the reset comes while the merge is stopped behind
    the first module that has sent its last single (``backlog_reach``), and
    the later singles of the phase, held in the links, FIFOs, heads and merge
    nodes, are lost. Otherwise it comes once the phase has drained.
    """
    backed_up: bool = False


# ----------------------------------------------------------------------------
# Core model
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Timing:
    """Cycle schedule of the prompt-copy FIFO and delay buffer details."""
    prompt_interval: int = 1
    latency: int = 1
    release_before_write: bool = True
    count_until_taken: bool = False


NOMINAL = Timing()


def timing_variants():
    """Schedules that a case must give the same result under."""
    return [
        NOMINAL,
        replace(NOMINAL, prompt_interval=2),
        replace(NOMINAL, prompt_interval=3),
        replace(NOMINAL, latency=4),
        replace(NOMINAL, prompt_interval=3, latency=4),
        replace(NOMINAL, release_before_write=False),
        replace(NOMINAL, count_until_taken=True),
    ]


@dataclass
class Result:
    prompt: list
    delayed: list
    counters: dict
    max_copy_occupancy: int = 0
    max_delay_occupancy: int = 0
    warnings: list = field(default_factory=list)
    group_drops: int = None
    group_occupancy: dict = None

    def counter_list(self):
        return [self.counters[name] & MASK32 for name in COUNTER_NAMES]

    def records(self):
        """Prompt records first, then delayed records, as the bench expects."""
        return self.prompt + self.delayed


class Core:
    def __init__(self, config, depth, timing, delayed_rule=INSERTED_RULE, delayed_groups=DELAYED_GROUPS):
        if delayed_rule not in DELAYED_RULES:
            raise ValueError(f"unknown delayed window rule {delayed_rule!r}")
        self.config = config
        self.timing = timing
        self.delayed_rule = delayed_rule
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.prompt_window = Window(config, depth, delayed=False)
        if delayed_rule == INSERTED_RULE:
            self.delayed_window = InsertedWindow(config, depth, delayed_groups, self.next_prompt_copy)
        else:
            self.delayed_window = Window(config, depth, delayed=True)
        self.reference = None
        self.restart_armed = False
        self.newest = None
        self.delay_buffer = deque()
        self.pending = deque()
        self.copy_count = 0
        self.released_count = 0
        self.cycle = 0
        self.max_copy_occupancy = 0
        self.max_delay_occupancy = 0
        self.warnings = []

    # Delayed window intake
    def take(self, until):
        """Let the delayed window take up to two items a cycle before cycle until."""
        cycle = self.cycle
        while self.pending and cycle < until:
            cycle = max(cycle, self.pending[0][0])
            if cycle >= until:
                break
            for _ in range(TAKE_PER_CYCLE):
                if not self.pending or self.pending[0][0] > cycle:
                    break
                _, member = self.pending.popleft()
                if member.delayed:
                    self.released_count -= 1
                else:
                    self.copy_count -= 1
                self.delayed_window.push(member)
            cycle += 1
        self.cycle = max(self.cycle, until)

    def next_prompt_copy(self):
        return next((member for _, member in self.pending if not member.delayed), None)

    def drain(self):
        while self.pending:
            self.take(max(self.cycle, self.pending[-1][0]) + len(self.pending) + 1)

    # Root reference
    def root(self, single):
        """Return 'late', 'restart', 'load' or 'pass' and update the reference."""
        if self.reference is None:
            self.reference = single.ts
            if self.restart_armed:
                self.restart_armed = False
                return "restart"
            return "load"
        difference = signed_difference(self.reference, single.ts)
        if difference > 0 and difference > self.config.restart_ticks:
            self.reference = single.ts
            return "restart"
        if difference > 0:
            return "late"
        self.reference = single.ts
        return "pass"

    def link_reset(self):
        """Invalidate the reference and arm a restart on the next single."""
        self.reference = None
        self.restart_armed = True

    def restart(self):
        self.prompt_window.close()
        if self.delayed_rule == INSERTED_RULE:
            self.release(closing=True)
            self.drain()
        self.delayed_window.close()
        if self.pending:
            self.warnings.append("restart while the delayed window has items waiting")
        self.pending.clear()
        self.copy_count = 0
        self.released_count = 0
        self.delay_buffer.clear()
        self.newest = None
        self.counters["restarts"] += 1

    # Delay buffer
    def due(self, copy, closing):
        """Under the inserted rule a copy waits for a later prompt single."""
        difference = signed_difference(self.newest, copy.ts)
        if self.delayed_rule == MERGED_RULE or closing:
            return difference >= 0
        return difference > 0

    def release(self, closing=False):
        if self.newest is None:
            return
        while self.delay_buffer and self.due(self.delay_buffer[0], closing):
            member = self.delay_buffer.popleft()
            self.pending.append((self.cycle + self.timing.latency, member))
            self.released_count += 1

    def write_copy(self, single):
        occupancy = len(self.delay_buffer)
        if self.timing.count_until_taken:
            occupancy += self.released_count
        if occupancy >= DELAY_DEPTH:
            self.counters["delay_drops"] += 1
            return
        shifted = (single.ts + self.config.delay_offset) & MASK32
        self.delay_buffer.append(Member(single, shifted, delayed=True))
        self.max_delay_occupancy = max(self.max_delay_occupancy, occupancy + 1)

    # Prompt window intake
    def accept(self, single):
        self.counters["singles_in"] += 1
        self.prompt_window.push(Member(single, single.ts))
        self.newest = single.ts

        if self.timing.release_before_write:
            self.release()
            self.write_copy(single)
        else:
            self.write_copy(single)
            self.release()

        if self.copy_count >= COPY_FIFO_DEPTH:
            self.counters["copy_drops"] += 1
            return
        self.copy_count += 1
        self.max_copy_occupancy = max(self.max_copy_occupancy, self.copy_count)
        self.pending.append((self.cycle + self.timing.latency, Member(single, single.ts)))

    def run_phase(self, singles, backed_up=False):
        self.cycle = 0
        arrival = 0
        ordered = merge_phase(singles)
        if backed_up:
            ordered = ordered[:backlog_reach(ordered)]
        last_of_module = {single.module: index for index, single in enumerate(ordered)}
        resume = 0
        for index, single in enumerate(ordered):
            arrival = max(arrival + self.timing.prompt_interval, resume)
            self.take(arrival)

            # A module that has sent its last single of the phase blocks the
            # merge until its idle time is over
            if last_of_module[single.module] == index:
                resume = max(resume, arrival + self.config.idle_cycles)

            self.enter(single)
        self.idle()

    def enter(self, single):
        """Root, restart, energy gate and window intake of one single."""
        outcome = self.root(single)
        if outcome == "late":
            self.counters["late_singles"] += 1
            return
        if outcome == "restart":
            self.restart()

        if not self.config.energy_low <= single.energy <= self.config.energy_high:
            self.counters["energy_rejects"] += 1
            return
        self.accept(single)

    def idle(self):
        """Root idle closes both windows."""
        self.prompt_window.close()
        if self.delayed_rule == INSERTED_RULE:
            self.release(closing=True)
        self.drain()
        self.delayed_window.close()

    def result(self):
        counters = dict(self.counters)
        counters["prompt_records"] = len(self.prompt_window.records)
        counters["delayed_records"] = len(self.delayed_window.records)
        counters["multiples"] = self.prompt_window.multiples
        counters["window_overflows"] = self.prompt_window.overflows
        counters["delayed_overflows"] = self.delayed_window.overflows
        if self.delayed_rule == INSERTED_RULE:
            counters["group_drops"] = self.delayed_window.group_drops
        result = Result(
            prompt=list(self.prompt_window.records),
            delayed=list(self.delayed_window.records),
            counters=counters,
            max_copy_occupancy=self.max_copy_occupancy,
            max_delay_occupancy=self.max_delay_occupancy,
            warnings=list(self.warnings),
        )
        if self.delayed_rule == INSERTED_RULE:
            result.group_drops = self.delayed_window.group_drops
            result.group_occupancy = {found: tuple(tally)
                                      for found, tally in sorted(self.delayed_window.occupancy.items())}
        return result


def run(config, phases, depth=None, timing=NOMINAL, delayed_rule=INSERTED_RULE,
        delayed_groups=DELAYED_GROUPS):
    """Expected records and counters for phases sent after a core reset.

    phases holds lists of singles and ``LinkReset`` items between or after
    them. A backed-up link reset must follow a phase directly. delayed_rule
    selects the delayed window's grouping: ``MERGED_RULE`` of release 1.x or
    ``INSERTED_RULE`` of release 2.0, which keeps at most delayed_groups
    groups that can still gain a member open (None for no limit). Only the
    inserted rule sets ``group_drops`` and ``group_occupancy`` of the result,
    the latter giving, for each number of such groups that a delayed copy
    found open, the copies that needed a group and those judged at once.
    """
    core = Core(config, WINDOW_DEPTH if depth is None else depth, timing, delayed_rule, delayed_groups)
    for index, item in enumerate(phases):
        following = phases[index + 1] if index + 1 < len(phases) else None
        if isinstance(item, LinkReset):
            if item.backed_up and (index == 0 or isinstance(phases[index - 1], LinkReset)):
                raise ValueError("a backed-up link reset must follow a phase")
            core.link_reset()
        else:
            core.run_phase(item, isinstance(following, LinkReset) and following.backed_up)
    return core.result()


def timing_dependence(config, phases, depth=None, delayed_rule=INSERTED_RULE,
                      delayed_groups=DELAYED_GROUPS):
    """Describe every way in which the result depends on cycle timing.

    An empty list means that every schedule of ``timing_variants`` gives the
    nominal records and counters and no schedule reported a hazard.
    """
    nominal = run(config, phases, depth, delayed_rule=delayed_rule, delayed_groups=delayed_groups)
    problems = [f"nominal: {text}" for text in nominal.warnings]
    for timing in timing_variants()[1:]:
        result = run(config, phases, depth, timing, delayed_rule, delayed_groups)
        problems += [f"{timing}: {text}" for text in result.warnings]
        if result.group_drops != nominal.group_drops:
            problems.append(f"{timing}: group_drops differ")
        if result.counters != nominal.counters:
            changed = [name for name in COUNTER_NAMES
                       if result.counters[name] != nominal.counters[name]]
            problems.append(f"{timing}: counters differ ({', '.join(changed)})")
        if result.prompt != nominal.prompt or result.delayed != nominal.delayed:
            problems.append(f"{timing}: records differ")
    return problems
