import dataclasses
import heapq

from . import codes, correlator, ring
from . import fitter

FRAME_CYCLES = 1024
FIRST_FRAME = 8                     # cycles from the synchronized reset release
READY_DELAY = 2
SYNC_STAGES = 2
QUEUE_ENTRIES = 16
RESULT_JOBS = 4
FIT_DEADLINE = 896
NEVER = 1 << 62

# order of actions that fall in the same cycle
ORDER = dict(fit_done=0, release=1, frame_start=2, decide=3, ring_execute=4, ring_return=5)


@dataclasses.dataclass(frozen=True)
class Timing:
    """Cycle estimates of the bench and the design, in clk cycles from the end of the first reset."""
    beat_offset: int = 17           # first beat taken
    event_offset: int = 16          # first event started
    ring_bytes: int = 27            # five ring bytes
    ring_execute: int = 30          # last byte to register access in node 0
    ring_hold: int = 80             # last byte to node 0 free again
    bin_delay: int = 60             # last byte to a bin enable seen by the clk domain
    start_latency: int = 20         # block completion to its jobs being ready to start
    decision: int = FIT_DEADLINE    # frame cycle of the scheduler's choice
    result_delay: int = 4           # fit done to word 0 on the port
    entry_free_at_decision: bool = False
    dynamic_slots: bool = False
    slot_a_first: bool = False
    strict_release: bool = False


NOMINAL = Timing()

VARIANTS = (
    NOMINAL,
    Timing(beat_offset=10, event_offset=9, ring_hold=60, ring_execute=15, bin_delay=40, start_latency=300,
           decision=959, dynamic_slots=True, entry_free_at_decision=True),
    Timing(beat_offset=25, event_offset=24, ring_bytes=40, ring_hold=150, ring_execute=90, bin_delay=160,
           start_latency=650, result_delay=20, slot_a_first=True, strict_release=True),
    Timing(ring_hold=120, ring_execute=60, bin_delay=100, start_latency=450, decision=930,
           dynamic_slots=True, slot_a_first=True),
)


def encode_command(chan, prn, boc, passes, code, dopp):
    return (chan | (prn - 1) << 4 | int(boc) << 9 | (passes - 1) << 10
            | (code & 0x3FFFFFF) << 16 | (dopp & 0xFFFFF) << 42)


def command_code(chips):
    return int(round(chips * 65536)) % codes.CODE_MODULUS


def doppler_field(hertz):
    return int(round(hertz * 2.048)) & 0xFFFFF


class Job:
    def __init__(self, word):
        self.word = word
        self.chan = word & 0xF
        self.prn = ((word >> 4) & 0x1F) + 1
        self.boc = (word >> 9) & 1
        self.passes = ((word >> 10) & 7) + 1
        code = (word >> 16) & 0x3FFFFFF
        if code >> 16 == codes.CODE_CHIPS:
            code &= 0xFFFF
        self.code = code
        self.dopp = correlator.wrap(word >> 42, 20)
        self.delay = 0
        self.echo = False
        self.scheduled = 0
        self.block = None
        self.started = None


def result_words(chan, out):
    word0 = (chan | int(out['multipath']) << 5 | int(out['direct']) << 6 | int(out['fitted']) << 7
             | (out['code'] & 0x3FFFFFF) << 8 | (out['dopp'] & 0xFFFFF) << 34 | (out['exponent'] & 0xF) << 54)
    word1 = (chan | 1 << 4 | (out['a1_re'] & 0xFFF) << 8 | (out['a1_im'] & 0xFFF) << 20
             | (out['a2_re'] & 0xFFF) << 32 | (out['a2_im'] & 0xFFF) << 44 | (out['delay'] & 0xFF) << 56)
    return word0, word1


class History:
    """Value of a register over time, as seen by the clk domain."""

    def __init__(self, value):
        self.changes = [(-NEVER, value)]

    def set(self, time, value):
        self.changes.append((time, value))

    def at(self, time):
        value = self.changes[0][1]
        for when, new in self.changes:
            if when <= time:
                value = new
        return value

    def distance(self, time):
        return min(abs(time - when) for when, _ in self.changes[1:]) if len(self.changes) > 1 else NEVER


class Block:
    def __init__(self, first_beat):
        self.first_beat = first_beat
        self.count = 0
        self.state = 'filling'
        self.jobs = []
        self.completed = None
        self.next_job = [0, 1]
        self.next_shared = 0
        self.a_started = False


class Refiner:
    def __init__(self, beats, events, timing=NOMINAL, tables=None):
        self.beats = beats
        self.events = events
        self.timing = timing
        values, slopes = tables if tables else fitter.shape_tables()
        self.tables = [list(values), list(slopes)]
        self.surface_cache = {}

        self.heap = []
        self.sequence = 0
        self.epoch = 0
        self.ring_epoch = 0
        self.hazards = []

        # outputs
        self.word_sections = [[]]
        self.frame_sections = [[]]
        self.passes = []
        self.beat_times = []
        self.word_times = []
        self.completions = []
        self.command_times = []
        self.event_times = []

        # stream
        self.pace = 1
        self.next_offer = timing.beat_offset
        self.next_beat = 0
        self.stopped = False

        # events
        self.event_index = 0
        self.event_busy = False
        self.event_done = NEVER
        self.command = None
        self.events_from = timing.event_offset

        # ring domain
        self.node0_free = 0
        self.shape_addr = 0
        self.shape_lo = 0
        self.bin_control = [ring.BIN_RESET] * 4
        self.enables = [History(1) for _ in range(4)]
        self.in_flight = []

        # clk domain
        self.control = History(ring.CONTROL_RESET)
        self.pivot = History(ring.PIVOT_RESET)
        self.fit_running = []
        self.reset_spans = []
        self.stall_end = 0
        self.clk_reset(-NEVER, 0)

    # TIMELINE

    def schedule(self, time, action, *arguments, domain='clk'):
        epoch = self.epoch if domain == 'clk' else self.ring_epoch if domain == 'ring' else None
        order = ORDER.get(action.__name__, len(ORDER))
        heapq.heappush(self.heap, (time, order, self.sequence, domain, epoch, action, arguments))
        self.sequence += 1

    def run(self, limit=4_000_000):
        time = 0
        while time < limit:
            self.step(time)
            following = self.next_time(time)
            if following >= NEVER:
                break
            time = max(following, time + 1)
        if self.event_index < len(self.events) and self.events[self.event_index][1] != 'end':
            self.hazards.append('events left at the end: %s' % (self.events[self.event_index],))
        return self

    def step(self, time):
        self.now = time
        while self.heap and self.heap[0][0] <= time:
            _, _, _, domain, epoch, action, arguments = heapq.heappop(self.heap)
            if domain == 'clk' and epoch != self.epoch:
                continue
            if domain == 'ring' and epoch != self.ring_epoch:
                continue
            action(*arguments)
        self.take_word(time)
        self.take_beat(time)
        self.run_events(time)

    def next_time(self, time):
        candidates = [self.heap[0][0]] if self.heap else []
        if self.stream_active() and (self.next_offer > time or self.sample_ready(time + 1)):
            candidates.append(max(self.next_offer, time + 1))
        if self.results:
            candidates.append(max(time + 1, self.results[0][0], self.stall_end))
        if self.event_busy:
            if self.command is not None:
                if self.command_ready(time + 1):
                    candidates.append(time + 1)
            else:
                candidates.append(self.event_done)
        elif self.event_index < len(self.events) and len(self.beat_times) >= self.events[self.event_index][0]:
            candidates.append(max(time + 1, self.events_from))
        return min(candidates) if candidates else NEVER

    # CLK DOMAIN RESET

    def clk_reset(self, start, length):
        self.epoch += 1
        release = 0 if start == -NEVER else start + length + SYNC_STAGES
        self.reset_spans.append((start, release))
        self.ready_from = release + READY_DELAY
        self.blocks = []
        self.queue = []
        self.slots = [None, None]
        self.current = None
        self.last_release = -NEVER
        self.reserved = 0
        self.results = []
        self.pending = {}
        self.frame_zero = release + FIRST_FRAME
        if start > -NEVER:
            self.control.set(start, ring.CONTROL_RESET)
            self.pivot.set(start, ring.PIVOT_RESET)
            self.fit_running = [span for span in self.fit_running if span[0] < start]
            self.fit_running = [(begin, min(end, start), enable) for begin, end, enable in self.fit_running]
            self.word_sections.append([])
        self.schedule(self.frame_zero, self.frame_start, 0)
        self.schedule(self.frame_zero + self.timing.decision, self.decide, 1)

    def in_reset(self, time):
        return any(begin <= time < end for begin, end in self.reset_spans)

    def frame_time(self, frame):
        return self.frame_zero + frame * FRAME_CYCLES

    # SAMPLE STREAM

    def stream_active(self):
        return not self.stopped and self.next_beat < len(self.beats)

    def sample_ready(self, time):
        if time < self.ready_from or self.in_reset(time):
            return False
        held = sum(1 for block in self.blocks if block.state in ('complete', 'replaying'))
        return held < 2

    def take_beat(self, time):
        if not self.stream_active() or self.next_offer > time or not self.sample_ready(time):
            return
        filling = [block for block in self.blocks if block.state == 'filling']
        if filling:
            block = filling[0]
        else:
            block = Block(self.next_beat)
            self.blocks.append(block)
        self.next_beat += 1
        self.beat_times.append(time)
        self.next_offer = time + self.pace
        block.count += 1
        if block.count == correlator.BLOCK_BEATS:
            self.complete(block, time)

    def complete(self, block, time):
        block.completed = time
        block.jobs = [job for job in self.queue if job.block is None]
        for job in block.jobs:
            job.block = block
        self.completions.append(time)
        if block.jobs:
            block.state = 'complete'
        else:
            self.blocks.remove(block)

    # COMMANDS

    def command_ready(self, time):
        return time >= self.ready_from and not self.in_reset(time) and len(self.queue) < QUEUE_ENTRIES

    def take_command(self, word, time):
        self.command_times.append(time)
        job = Job(word)
        for index, entry in enumerate(self.queue):
            if entry.block is None and entry.chan == job.chan:
                self.queue[index] = job
                return
        self.queue.append(job)

    # SCHEDULER

    def decide(self, frame):
        time = self.frame_time(frame - 1) + self.timing.decision
        self.schedule(time + FRAME_CYCLES, self.decide, frame + 1)
        slot = frame % 2
        job = self.slots[slot]
        if job is None or job.scheduled == job.passes:
            job = self.next_job(slot, frame, time)
            self.slots[slot] = job
            if job is not None:
                job.started = frame
                self.reserved += 1
                if self.timing.entry_free_at_decision:
                    self.queue.remove(job)
        if job is not None:
            job.scheduled += 1
            start = codes.replica_start(job.code)
            self.pending[frame] = (job, job.scheduled, start, job.dopp, job.delay, job.echo)

        block = self.current
        if block is not None and self.block_done(block):
            release = self.frame_time(frame + 1) if frame in self.pending else time
            self.schedule(release, self.release, block)
            self.last_release = release
            self.current = None

    def block_done(self, block):
        if self.timing.dynamic_slots:
            assigned = block.next_shared >= len(block.jobs)
        else:
            assigned = block.next_job[0] >= len(block.jobs) and block.next_job[1] >= len(block.jobs)
        busy = any(job is not None and job.block is block and job.scheduled < job.passes for job in self.slots)
        return assigned and not busy

    def next_job(self, slot, frame, time):
        if self.current is None:
            waiting = [block for block in self.blocks if block.state == 'complete'
                       and block.completed + self.timing.start_latency <= time]
            if not waiting:
                return None
            if self.timing.strict_release and time < self.last_release:
                return None
            self.current = waiting[0]
            self.current.state = 'replaying'
        block = self.current
        if self.timing.slot_a_first and slot == 1 and not block.a_started:
            return None
        if self.reserved >= RESULT_JOBS:
            return None
        index = block.next_shared if self.timing.dynamic_slots else block.next_job[slot]
        if index >= len(block.jobs):
            return None
        job = block.jobs[index]
        if self.sweeping(frame, job):
            return None
        if self.timing.dynamic_slots:
            block.next_shared += 1
        else:
            block.next_job[slot] += 2
        if slot == 0:
            block.a_started = True
        return job

    def sweeping(self, frame, job):
        """The frame before carries a pass of the job's channel, whose surface the fitter sweeps in this one."""
        previous = self.pending.get(frame - 1)
        return previous is not None and previous[0].chan == job.chan

    def release(self, block):
        if block in self.blocks:
            self.blocks.remove(block)

    def frame_start(self, frame):
        time = self.frame_time(frame)
        self.schedule(time + FRAME_CYCLES, self.frame_start, frame + 1)
        if frame in self.pending:
            job, number, *_ = self.pending[frame]
            if number == 1 and job in self.queue:
                self.queue.remove(job)
        if frame - 1 in self.pending:
            self.start_fit(frame - 1, time)

    # FIT

    def surface(self, job, start, dopp):
        key = (job.block.first_beat, job.prn, job.boc, start, dopp)
        if key not in self.surface_cache:
            block = job.block
            beats = self.beats[block.first_beat:block.first_beat + correlator.BLOCK_BEATS]
            samples = self.samples(block.first_beat, beats)
            self.surface_cache[key] = correlator.pass_surface(samples, job.prn, job.boc, start, dopp)
        return self.surface_cache[key]

    def samples(self, first_beat, beats):
        key = ('samples', first_beat)
        if key not in self.surface_cache:
            self.surface_cache[key] = correlator.decode_block(beats)
        return self.surface_cache[key]

    def start_fit(self, frame, time):
        job, number, start, dopp, delay, echo = self.pending.pop(frame)
        surface = self.surface(job, start, dopp)
        enabled = [bool(self.enables[b].at(time) & 1) for b in range(4)]
        for b in range(4):
            if self.enables[b].distance(time) < 100:
                self.hazards.append('bin %d enable changes %d cycles from a fit start' % (b, self.enables[b].distance(time)))
        for register, name in ((self.control, 'CONTROL'), (self.pivot, 'PIVOT')):
            if register.distance(time) < 100:
                self.hazards.append('%s changes %d cycles from a fit start' % (name, register.distance(time)))
        points = [[(surface[b][t][0], surface[b][t][1], enabled[b]) for t in range(correlator.TAPS)] for b in range(4)]
        control_word = self.control.at(time)
        control = dict(enable=bool(control_word & 1), mp_threshold=control_word >> 8, pivot=self.pivot.at(time))
        fields = dict(chan=job.chan, boc=job.boc, start=start, dopp=dopp, delay=delay, echo=echo)
        out = fitter.fit(points, dict(fields), dict(control), list(self.tables[0]), list(self.tables[1]))
        self.fit_running.append((time, time + FIT_DEADLINE, control['enable']))
        self.passes.append(dict(frame=frame, time=time, job=fields, chan=job.chan, prn=job.prn, number=number,
                                last=number == job.passes, points=points, control=control, fit=dict(out),
                                block_beat=job.block.first_beat))
        self.schedule(time + FIT_DEADLINE, self.fit_done, job, number, out)

    def fit_done(self, job, number, out):
        time = self.now
        job.code = out['code']
        job.dopp = out['dopp']
        job.delay = out['delay']
        job.echo = bool(out['echo'])
        if number == job.passes:
            ready = time + self.timing.result_delay
            for word in result_words(job.chan, out):
                self.results.append((ready, word))

    # RESULTS

    def take_word(self, time):
        if not self.results or self.results[0][0] > time or time < self.stall_end:
            return
        _, word = self.results.pop(0)
        self.word_sections[-1].append(word)
        self.word_times.append(time)
        if word >> 4 & 1:
            self.reserved -= 1

    # EVENTS

    def run_events(self, time):
        if time < self.events_from:
            return
        while True:
            if self.event_busy:
                if self.command is not None:
                    if time > self.command[1] and self.command_ready(time):
                        self.take_command(self.command[0], time)
                        self.command = None
                        self.event_busy = False
                        self.event_index += 1
                    else:
                        return
                elif time >= self.event_done:
                    self.event_busy = False
                    self.event_index += 1
                else:
                    return
            if self.event_index >= len(self.events):
                return
            beat, kind, argument = self.events[self.event_index]
            if len(self.beat_times) < beat:
                return
            if beat and len(self.beat_times) > beat + 1:
                self.hazards.append('event %d starts %d beats after its beat' % (self.event_index, len(self.beat_times) - beat))
            self.event_times.append(time)
            self.start_event(kind, argument, time)

    def start_event(self, kind, argument, time):
        self.event_busy = True
        self.event_done = time
        if kind == 'cmd':
            self.command = (argument, time)
        elif kind == 'pace':
            self.pace = argument
            if self.stream_active():
                self.next_offer = min(self.next_offer, max(time + 1, self.beat_times[-1] + argument if self.beat_times else time))
        elif kind == 'stall':
            self.stall_end = max(self.stall_end, time + argument + 1)
        elif kind == 'wait':
            self.event_done = time + argument
        elif kind == 'ring':
            self.ring_frame(argument, time)
        elif kind == 'reset':
            self.event_done = time + argument
            self.clk_reset_event(time, argument)
        elif kind == 'ring_reset':
            self.event_done = time + (argument + 1) * 16 // 3 + 6
            self.ring_reset(time)
        elif kind == 'stop':
            self.stopped = True
        elif kind == 'end':
            self.event_done = NEVER

    def clk_reset_event(self, time, length):
        for held in self.in_flight:
            if held['done'] <= time < held['free'] and held['clk']:
                held['reset'] = True
                if held['read']:
                    self.hazards.append('clk register read held across a reset')
                elif 'reply' in held:
                    if held.get('previous', held.get('entry')) != held.get('entry'):
                        self.hazards.append('shape write met by a reset changes the table')
                    held['section'][held['index']] = ring.with_reply(held['value'], None, ring.IN_RESET)
        self.clk_reset(time, length)
        self.in_flight = [held for held in self.in_flight if held['free'] > time]

    # RING

    def ring_frame(self, value, time):
        done = max(time, self.node0_free) + self.timing.ring_bytes
        self.event_done = done
        self.node0_free = done + self.timing.ring_hold
        target = ring.fields(value)
        held = dict(value=value, done=done, free=self.node0_free, reset=False, read=not target['write'],
                    clk=target['node'] == 0 and target['address'] in ring.CLK_REGISTERS + (ring.STATUS,),
                    index=len(self.frame_sections[-1]), section=self.frame_sections[-1])
        self.frame_sections[-1].append(None)
        self.in_flight.append(held)
        self.schedule(done + self.timing.ring_execute, self.ring_execute, held, domain='ring')
        self.schedule(self.node0_free, self.ring_return, held, domain='ring')

    def ring_return(self, held):
        if held in self.in_flight:
            self.in_flight.remove(held)

    def ring_execute(self, held):
        time = self.now
        target = ring.fields(held['value'])
        node = target['node']
        address = target['address']
        data = target['data']
        value = held['value']
        if node >= ring.NODES:
            reply = value
        elif node == 0 and held['reset'] and target['write'] and held['clk']:
            reply = ring.with_reply(value, None, ring.IN_RESET)
        elif node == 0:
            reply = self.node0_access(target['write'], address, data, value, time, held)
        elif address not in ring.CORRELATOR_REGISTERS:
            reply = ring.with_reply(value, None if target['write'] else 0, ring.EXECUTED | ring.NO_REGISTER)
        elif target['write']:
            if address == ring.CONTROL:
                self.bin_control[node - 1] = data
                self.enables[node - 1].set(held['done'] + self.timing.bin_delay, data)
                reply = ring.with_reply(value, None, ring.EXECUTED)
            else:
                self.hazards.append('write to a read-only correlator register')
                reply = value
        else:
            data = node if address == ring.ID else self.bin_control[node - 1]
            reply = ring.with_reply(value, data, ring.EXECUTED)
        held['reply'] = reply
        held['section'][held['index']] = reply

    def node0_access(self, write, address, data, value, time, held):
        if address not in ring.NODE0_REGISTERS:
            self.hazards.append('unknown node 0 address: status bit 0 is open')
            return ring.with_reply(value, None if write else 0, ring.EXECUTED | ring.NO_REGISTER)
        in_reset = self.in_reset(time)
        if write:
            if address == ring.SHAPE_ADDR:
                self.shape_addr = data & 0x1FF
            elif address == ring.SHAPE_LO:
                self.shape_lo = data
            elif address in (ring.CONTROL, ring.PIVOT):
                if in_reset:
                    return ring.with_reply(value, None, ring.IN_RESET)
                (self.control if address == ring.CONTROL else self.pivot).set(time, data)
            elif address == ring.SHAPE_HI:
                if in_reset:
                    return ring.with_reply(value, None, ring.IN_RESET)
                if self.fitter_state(time) != 1:
                    return ring.with_reply(value, None, ring.BUSY)
                table = self.shape_addr >> 8
                entry = self.shape_addr & 0xFF
                held['previous'] = self.tables[table][entry]
                held['entry'] = data << 16 | self.shape_lo
                self.tables[table][entry] = held['entry']
                self.shape_addr = (self.shape_addr & 0x100) | ((entry + 1) & 0xFF)
            else:
                self.hazards.append('write to read-only node 0 register %d' % address)
            return ring.with_reply(value, None, ring.EXECUTED)
        if address in (ring.CONTROL, ring.PIVOT, ring.STATUS) and in_reset:
            self.hazards.append('clk register read during a reset')
        reply = {
            ring.ID: 0,
            ring.CONTROL: self.control.at(time),
            ring.STATUS: (self.fitter_state(time) if address == ring.STATUS else 0) | int(in_reset) << 1,
            ring.SHAPE_ADDR: self.shape_addr,
            ring.SHAPE_LO: self.shape_lo,
            ring.SHAPE_HI: 0,
            ring.PIVOT: self.pivot.at(time),
        }[address]
        return ring.with_reply(value, reply, ring.EXECUTED)

    def fitter_state(self, time):
        """1 when the fitter is stopped; flags reads too close to a change."""
        enabled = self.control.at(time) & 1
        if self.control.distance(time) < 100:
            self.hazards.append('fitter state read %d cycles from a CONTROL change' % self.control.distance(time))
        running = False
        for begin, end, enable in self.fit_running:
            if enable and begin <= time < end:
                running = True
            if enable and min(abs(time - begin), abs(time - end)) < 100:
                self.hazards.append('fitter state read near a fit start or end')
        return int(not enabled and not running)

    def ring_reset(self, time):
        self.ring_epoch += 1
        # A frame in flight may or may not come back, so it stays expected before the cut.
        for held in self.in_flight:
            if 'reply' not in held:
                if not held['read']:
                    self.hazards.append('write lost in a ring reset')
                self.ring_execute(held)
        self.in_flight = []
        self.node0_free = time + 40
        self.shape_addr = 0
        self.shape_lo = 0
        for b in range(4):
            if self.bin_control[b] != ring.BIN_RESET:
                self.enables[b].set(time + 10, ring.BIN_RESET)
            self.bin_control[b] = ring.BIN_RESET
        self.frame_sections.append([])
