#!/usr/bin/env python3
import argparse
import bisect
import heapq
import sys
from collections import defaultdict, deque, Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'model'))
from desync import FILLER_WORD, Partition, Settings, saturate

parser = argparse.ArgumentParser()
parser.add_argument('log')
parser.add_argument('--loop', choices=('2.0', '2.1'), default='2.0')
parser.add_argument('--min-visits', type=int, default=1000000)
parser.add_argument('--min-owed', type=int, default=0)
parser.add_argument('--min-queued', type=int, default=0)
parser.add_argument('--min-saturated', type=int, default=0)
parser.add_argument('--min-overflows', type=int, default=0)
args = parser.parse_args()

lines = defaultdict(list)
try:
    with open(args.log) as handle:
        for line in handle:
            f = line.split()
            if f:
                lines[f[0]].append(f[1:])
except OSError as error:
    sys.exit(f'loop unit check: FAIL, no log ({error})')
if not lines['K'] or not lines['I'] or not lines['F']:
    sys.exit('loop unit check: FAIL, the log holds no settings')

errors = 0
# an integer from the log, or None where the simulator printed x or z
def value(text, base=10):
    try:
        return int(text, base)
    except ValueError:
        return None


# An x or z from the simulator that a later comparison cannot read ends the
# check with a failure line rather than a bare traceback.
def unreadable(kind, error, trace):
    if issubclass(kind, (ValueError, TypeError)):
        print(f'FAIL a value of the log is not a number, such as an x or z of the simulator: {error}')
    else:
        sys.__excepthook__(kind, error, trace)


sys.excepthook = unreadable


def fail(msg):
    global errors
    errors += 1
    if errors <= 25:
        print('FAIL', msg)

kp, ki, fs = int(lines['K'][0][0]), int(lines['I'][0][0]), int(lines['F'][0][0])
settings = Settings(taps=4, loop=args.loop)


class Pacer:
    # The partition's pacer cycle by cycle, with the model's releases as its
    # requests. Its inputs from outside the loop are the bench's out_ready and
    # the cycles at which the payload buffer returns a popped word, which
    # depend on the ingress writes to the word's bank.
    ROOM_ENTRIES = 6
    OUTPUT_DEPTH = 4

    def __init__(self, ready_changes, returns):
        self.ready_edges = [int(r[0]) for r in ready_changes]
        self.ready_values = [int(r[1]) for r in ready_changes]
        self.returns = [int(r[0]) for r in returns]
        self.next_return = 0
        self.pushes = deque()
        self.entries = deque()
        self.busy = False
        self.output = 0
        self.time = 0
        self.pops = []
        self.sends = []
        self.release_edge = 0
        self.visit_room = True
        self.queued = Counter()
        self.late_pushes = 0
        self.stray_returns = 0

    def ready(self, edge):
        k = bisect.bisect_right(self.ready_edges, edge) - 1
        return self.ready_values[k] if k >= 0 else 1

    def advance(self, target):
        e = self.time
        while e < target:
            while self.pushes and self.pushes[0][0] < e:
                self.entries.append(self.pushes.popleft()[1])
            if not self.busy and not self.entries and not self.output:
                wake = min(self.pushes[0][0] + 1 if self.pushes else target, target)
                while self.next_return < len(self.returns) and self.returns[self.next_return] < wake:
                    self.stray_returns += 1
                    self.next_return += 1
                e = max(wake, e + 1)
                continue
            take = not self.busy and self.entries and self.output < self.OUTPUT_DEPTH
            send = self.output and self.ready(e - 1)
            word = self.next_return < len(self.returns) and self.returns[self.next_return] == e
            if word:
                self.next_return += 1
            if take:
                self.pops.append((e + 1, self.entries.popleft()))
            self.busy = True if take else self.busy and not word
            self.output += int(word) - int(bool(send))
            if send:
                self.sends.append(e + 1)
            e += 1
        while self.pushes and self.pushes[0][0] < target:
            self.entries.append(self.pushes.popleft()[1])
        self.time = max(self.time, target)

    def count(self):
        return len(self.entries)

    # the request queue as the model's partition sees it
    def room(self):
        return self.visit_room

    def owed(self, trib):
        return self.queued[trib]

    def push(self, trib, ais, take):
        if self.release_edge < self.time:
            self.late_pushes += 1
        self.pushes.append((self.release_edge, (trib, ais, take)))
        self.queued[trib] += int(take)


pacer = Pacer(lines['Y'], lines['M'])
model = Partition(settings, pacer)
# Settings are written before the first packet. A visit in flight during a
# write sees a mix of old and new values, so visits are compared from four
# rounds after the last write on, once every tap holds a sample taken after it.
warm_up = 0

def payload(t, seq, w):
    hi = (0xA0 | t) << 24 | (seq & 0xFF) << 16 | w << 8 | 0x11
    lo = (0xB0 | t) << 24 | (seq & 0xFF) << 16 | w << 8 | 0x22
    return hi << 32 | lo

# packets, each at its commit edge, or where its commit would be
commits = defaultdict(list)
for c in lines['C']:
    commits[int(c[1])].append((int(c[0]), int(c[2])))
cursor = defaultdict(int)
events = []
for p in lines['P']:
    edge, t, seq, ln, err, tsv, rtp, arr = map(int, p)
    lst = commits[t]
    i = cursor[t]
    committed = i < len(lst) and edge < lst[i][0] <= edge + ln + 12 and lst[i][1] == seq & 0xFF
    if committed:
        cursor[t] += 1
        when = lst[i][0]
    else:
        when = edge + ln + 3
    events.append((when, 0, ('P', t, seq, ln, err, tsv, rtp, arr, committed)))
for t, lst in commits.items():
    if cursor[t] != len(lst):
        fail(f'trib {t}: {len(lst) - cursor[t]} commits match no packet')
for g in lines['G']:
    if int(g[1], 16) == 0x0A:
        events.append((int(g[0]) + 1, 1, ('E',)))
    else:
        events.append((int(g[0]) + 1, 1, ('G', int(g[1], 16), int(g[2], 16))))
        warm_up = max(warm_up, int(g[0]) + 4 * 128 + 24)
events.sort(key=lambda e: (e[0], e[1]))

A, V, R, W = lines['A'], lines['V'], lines['R'], lines['W']
n = min(len(A), len(V), len(R), len(W))
stats = Counter()
k = 0
since = Counter()
dropped = Counter()
samples = Counter()
restarts = Counter()

# A pop reads the tributary's pointers at its pop edge and moves the read
# pointer two edges later, which the fill sees from the edge after. A pop
# that finds the queue empty stops being owed at once.
plays = []
popped = 0
empty = {}


def pop_events():
    global popped
    while popped < len(pacer.pops):
        edge, request = pacer.pops[popped]
        heapq.heappush(plays, (edge, -1, popped, 'decide', request))
        popped += 1


def apply_play(step, number, request):
    trib, ais, take = request
    queue = model.queues[trib]
    if step == 'decide':
        empty[number] = not (take and queue.fill())
        edge = pacer.pops[number][0]
        heapq.heappush(plays, (edge if empty[number] else edge + 2, -1, number, 'move', request))
        return
    if take:
        pacer.queued[trib] -= 1
    word = FILLER_WORD
    if not empty.pop(number):
        word, _ = queue.play()
        if ais:
            word = FILLER_WORD
    elif not ais:
        model.counters.underflow += 1
    model.played[trib].append(word)


def apply_events(upto):
    global k
    while True:
        next_event = events[k] if k < len(events) and events[k][0] < upto else None
        next_play = plays[0] if plays and plays[0][0] < upto else None
        if next_play and (not next_event or next_play[:2] < next_event[:2]):
            _, _, number, step, request = heapq.heappop(plays)
            apply_play(step, number, request)
            continue
        if not next_event:
            return
        kind = next_event[2]
        if kind[0] == 'E':
            model.write(0x0A, 1)
            stats['reference restarts'] += 1
            for trib in range(64):
                restarts[trib] += 1
        elif kind[0] == 'G':
            model.write(kind[1], kind[2])
        else:
            _, pt, seq, ln, err, tsv, rtp, arr, committed = kind
            ok = model.receive(pt, seq, [payload(pt, seq, w) for w in range(ln)], rtp, arr, tsv, bool(err))
            if bool(ok) != committed:
                fail(f'packet trib {pt} seq {seq}: rtl committed {committed}, model {ok}')
            stats['packets committed' if ok else 'packets not committed'] += 1
            since[pt] += bool(ok)
            samples[pt] += bool(ok) and bool(tsv)
            dropped[pt] += not ok and not err
        k += 1


for i in range(n):
    ev = int(A[i][0])
    t = int(A[i][1])
    room_edge = int(R[i][0])
    pacer.advance(room_edge)
    pop_events()
    apply_events(ev)
    pacer.visit_room = pacer.count() <= Pacer.ROOM_ENTRIES
    pacer.release_edge = int(W[i][0])
    if pacer.visit_room != bool(int(R[i][1])):
        fail(f'visit {i} trib {t} edge {ev}: pacer room {R[i][1]}, model {int(pacer.visit_room)}')
    if ev < warm_up:
        model.visit(t)
        stats['visits in the warm-up, not compared'] += 1
        continue
    if ev >= warm_up and (settings.kp, settings.ki, settings.fill_shift) != (kp, ki, fs):
        fail(f'settings read {kp} {ki} {fs}, model {settings.kp} {settings.ki} {settings.fill_shift}')
        kp, ki, fs = settings.kp, settings.ki, settings.fill_shift
    state = model.loops[t]
    transit = model.transit[t]
    queue = model.queues[t]
    v = V[i]
    flops = value(v[1], 16)
    exp_flops = transit.flops() if transit.length else transit.flops() & ~(7 << 11)
    if flops != exp_flops:
        fail(f'visit {i} trib {t} edge {ev}: transit {flops:04x}, model {exp_flops:04x}')
    if value(v[2]) != queue.write:
        fail(f'visit {i} trib {t} edge {ev}: write pointer {v[2]}, model {queue.write}')
    fill = queue.fill()
    queued = pacer.owed(t)
    owed = state.credit + queued
    raw = (fill - (owed if settings.loop == '2.1' else 0) - settings.fill_target) << settings.fill_shift
    x = saturate(raw, 16)
    if value(v[3]) != x:
        fail(f'visit {i} trib {t} edge {ev}: sample {v[3]}, model {x} (fill {fill} credit {state.credit} queued {queued})')
    if value(v[4]) != (fill == 0):
        fail(f'visit {i} trib {t} edge {ev}: fill empty {v[4]}, model fill {fill}')
    if owed:
        stats['visits with owed words'] += 1
        if state.run:
            stats['running visits with owed words'] += 1
    if state.credit:
        stats['visits with credit'] += 1
    if queued:
        stats['visits with queued releases'] += 1
    if x != raw:
        stats['visits with saturated x'] += 1
    t0, t1 = state.t_rows()
    if (value(v[5], 16), value(v[6], 16)) != (t0, t1):
        fail(f'visit {i} trib {t} edge {ev}: T rows {v[5]} {v[6]}, model {t0:016x} {t1:016x}')
    before = state
    restart_taken = transit.restart
    new = (queue.write - before.wp_last) % 32
    age = min(before.age + 1, 1023)
    interval = (before.longest_m1 + 1) * (40 if settings.is_t1(t) else 32)
    stuck = (before.ref_ok and not before.run and queue.fill() == 0 and not new and before.output > 16
             and age < interval and not restart_taken)
    s0, s1 = model.visit(t)
    after = model.loops[t]
    if after.taps[0] != x:
        fail(f'visit {i} trib {t}: model sample {after.taps[0]} against {x} from its fill and owed words')
    w = W[i]
    if value(w[1]) != t or value(w[2], 16) != s0 or value(w[3], 16) != s1:
        fail(f'visit {i} trib {t} edge {ev}: S0 {w[2]} S1 {w[3]}, model {s0:016x} {s1:016x} (y {after.output} run {after.run})')
    release = bool(pacer.pushes) and pacer.pushes[-1][0] == pacer.release_edge and pacer.pushes[-1][1][0] == t
    if value(w[4]) != int(release) or (release and value(w[5]) != 1 - after.run):
        fail(f'visit {i} trib {t}: release {w[4]} ais {w[5]}, model {int(release)} ais {1 - after.run}')
    if release:
        stats['AIS releases' if after.run == 0 else 'run releases'] += 1
    # coverage
    if before.run != after.run:
        stats[f'run {before.run}->{after.run}'] += 1
    if after.run and -1 <= after.output <= 1 and not before.run:
        stats['start with |y| <= 1'] += 1
    if before.ref_ok and not after.ref_ok:
        stats['reference dropped'] += 1
    if not before.ref_ok and after.ref_ok:
        stats['reference taken'] += 1
    if after.age == 1023:
        stats['age saturated'] += 1
    if new and after.longest_m1 > transit.length - 1:
        stats['longest kept above the last packet'] += 1
    if new and after.longest_m1 > before.longest_m1 and not restart_taken:
        stats['longest raised'] += 1
    if before.longest_m1 and after.longest_m1 < before.longest_m1:
        stats['longest cleared at a reference event'] += 1
    if dropped[t] and restart_taken:
        stats['visits after a dropped packet, restart taken'] += 1
        if new:
            stats['visits after a dropped packet and a commit'] += 1
    if dropped[t] >= 2:
        stats['visits after two or more dropped packets'] += 1
    dropped[t] = 0
    if restarts[t] >= 2:
        stats['visits after two or more reference restarts'] += 1
    restarts[t] = 0
    if samples[t] >= 2:
        stats['visits after two or more samples'] += 1
    samples[t] = 0
    if stuck:
        stats['stuck rule, ' + ('T1' if settings.is_t1(t) else 'E1')] += 1
    if after.run and after.integral != before.integral:
        stats['integrator moved'] += 1
    if not after.run and queue.fill() == 0:
        stats['waiting with empty queue'] += 1
    if since[t] >= 2:
        stats['visits after two or more commits'] += 1
    since[t] = 0
    if new:
        stats[f'visit sees {new} new slots'] += 1
    if abs(after.integral) == 2**31 or after.integral == 2**31 - 1:
        stats['integrator saturated'] += 1
    if after.frequency in (0, 2**28 - 1):
        stats['frequency clamped'] += 1

# the pacer to the end of the log, its pops and sends against the partition's
last = max((int(f[0]) for key in 'AOQM' for f in lines[key][-1:]), default=0)
pacer.advance(last + 1)
pop_events()
apply_events(last + 1)
rtl_pops = [(int(q[0]), (int(q[1]), int(q[2]), int(q[3]))) for q in lines['Q']]
model_pops = [pop for pop in pacer.pops if pop[0] <= last]
if rtl_pops != model_pops:
    j = next((j for j in range(min(len(rtl_pops), len(model_pops))) if rtl_pops[j] != model_pops[j]), None)
    where = f'first difference rtl {rtl_pops[j]} model {model_pops[j]}' if j is not None else 'one ends early'
    fail(f'{len(rtl_pops)} pops, model {len(model_pops)}, {where}')
rtl_sends = [int(o[0]) for o in lines['O']]
model_sends = [edge for edge in pacer.sends if edge <= last]
if rtl_sends != model_sends:
    j = next((j for j in range(min(len(rtl_sends), len(model_sends))) if rtl_sends[j] != model_sends[j]), None)
    fail(f'{len(rtl_sends)} words sent, model {len(model_sends)}, first difference at {j}')
if pacer.late_pushes or pacer.stray_returns:
    fail(f'{pacer.late_pushes} releases behind the pacer, {pacer.stray_returns} words returned without a pop')
stats['pops'] = len(model_pops)
held = 0
for j, (edge, value) in enumerate(zip(pacer.ready_edges, pacer.ready_values)):
    if not value:
        held += (pacer.ready_edges[j + 1] if j + 1 < len(pacer.ready_edges) else last) - edge
stats['egress cycles held'] = held
released = {t: words for t, words in enumerate(model.played) if words}

# egress words against the model's played words
out = defaultdict(list)
for o in lines['O']:
    out[int(o[1])].append(int(o[2], 16))
for t in sorted(set(out) | set(released)):
    got, exp = out[t], released[t]
    if got != exp[:len(got)] or len(exp) - len(got) > Pacer.OUTPUT_DEPTH + 1:
        j = next((j for j in range(min(len(got), len(exp))) if got[j] != exp[j]), None)
        fail(f'trib {t}: {len(got)} words out, model {len(exp)}, first difference at {j}')
    stats['words compared'] += len(got)
    stats['AIS words'] += sum(1 for j, word in enumerate(got) if word == 0xFFFFFFFF)
if len(lines['U']) != model.counters.underflow:
    fail(f'underflows {len(lines["U"])}, model {model.counters.underflow}')
if len(lines['D']) != model.counters.overflow:
    fail(f'overflows {len(lines["D"])}, model {model.counters.overflow}')
stats['underflows'] = model.counters.underflow
stats['overflows'] = model.counters.overflow

print(f'loop {args.loop}, settings FILL_SHIFT {fs} KP {kp} KI {ki}; visits compared: {n} of {len(A)}, '
      f'packets {len(lines["P"])}, commits {len(lines["C"])}')
for key in sorted(stats):
    print(f'  {key}: {stats[key]}')
compared = n - stats['visits in the warm-up, not compared']
if compared < args.min_visits:
    fail(f'{compared} visits compared, fewer than {args.min_visits}')

# A case that is meant to cover the owed words fails when it no longer does.
floors = (('visits with owed words', args.min_owed), ('visits with queued releases', args.min_queued),
          ('visits with saturated x', args.min_saturated), ('overflows', args.min_overflows))
for key, floor in floors:
    if floor and stats[key] < floor:
        fail(f'{stats[key]} {key}, fewer than {floor}')
print(f'loop_unit_visits={compared}')
print(f'loop_unit_owed={stats["visits with owed words"]}')
print(f'loop_unit_queued={stats["visits with queued releases"]}')
print(f'loop_unit_saturated={stats["visits with saturated x"]}')
print(f'loop_unit_errors={errors}')
print('loop unit check:', 'PASS' if errors == 0 else f'FAIL ({errors} errors)')
sys.exit(0 if errors == 0 else 1)
