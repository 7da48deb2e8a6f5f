#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict, Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'model'))
from desync import Partition, Settings

parser = argparse.ArgumentParser()
parser.add_argument('log')
parser.add_argument('--min-visits', type=int, default=1000000)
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
def fail(msg):
    global errors
    errors += 1
    if errors <= 25:
        print('FAIL', msg)

kp, ki, fs = int(lines['K'][0][0]), int(lines['I'][0][0]), int(lines['F'][0][0])
settings = Settings(taps=4)
model = Partition(settings)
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
for e in lines['E']:
    events.append((int(e[0]) - 1, 1, ('E',)))
for g in lines['G']:
    if int(g[1], 16) != 0x0A:
        events.append((int(g[0]) + 1, 1, ('G', int(g[1], 16), int(g[2], 16))))
        warm_up = max(warm_up, int(g[0]) + 4 * 128 + 24)
events.sort(key=lambda e: (e[0], e[1]))

A, V, R, W = lines['A'], lines['V'], lines['R'], lines['W']
n = min(len(A), len(V), len(R), len(W))
stats = Counter()
released = defaultdict(list)
k = 0
since = Counter()
dropped = Counter()
for i in range(n):
    ev = int(A[i][0])
    t = int(A[i][1])
    while k < len(events) and events[k][0] < ev:
        kind = events[k][2]
        if kind[0] == 'E':
            model.write(0x0A, 1)
            stats['reference restarts'] += 1
        elif kind[0] == 'G':
            model.write(kind[1], kind[2])
        else:
            _, pt, seq, ln, err, tsv, rtp, arr, committed = kind
            ok = model.receive(pt, seq, [payload(pt, seq, w) for w in range(ln)], rtp, arr, tsv, bool(err))
            if bool(ok) != committed:
                fail(f'packet trib {pt} seq {seq}: rtl committed {committed}, model {ok}')
            stats['packets committed' if ok else 'packets not committed'] += 1
            since[pt] += bool(ok)
            dropped[pt] += not ok and not err
        k += 1
    if ev < warm_up:
        model.visit(t, pacer_ready=bool(int(R[i][1])))
        released[t] += model.played[t][len(released[t]):]
        stats['visits in the warm-up, not compared'] += 1
        continue
    if ev >= warm_up and (settings.kp, settings.ki, settings.fill_shift) != (kp, ki, fs):
        fail(f'settings read {kp} {ki} {fs}, model {settings.kp} {settings.ki} {settings.fill_shift}')
        kp, ki, fs = settings.kp, settings.ki, settings.fill_shift
    state = model.loops[t]
    transit = model.transit[t]
    queue = model.queues[t]
    v = V[i]
    flops = int(v[1], 16)
    exp_flops = transit.flops() if transit.length else transit.flops() & ~(7 << 11)
    if flops != exp_flops:
        fail(f'visit {i} trib {t} edge {ev}: transit {flops:04x}, model {exp_flops:04x}')
    if int(v[2]) != queue.write:
        fail(f'visit {i} trib {t} edge {ev}: write pointer {v[2]}, model {queue.write}')
    x = (queue.fill() - settings.fill_target) << settings.fill_shift
    if int(v[3]) != x:
        fail(f'visit {i} trib {t} edge {ev}: sample {v[3]}, model {x} (fill {queue.fill()})')
    t0, t1 = state.t_rows()
    if (int(v[5], 16), int(v[6], 16)) != (t0, t1):
        fail(f'visit {i} trib {t} edge {ev}: T rows {v[5]} {v[6]}, model {t0:016x} {t1:016x}')
    before = state
    rtog_toggled = transit.rtog != before.rtog_last
    new = (queue.write - before.wp_last) % 32
    age = min(before.age + 1, 1023)
    interval = (before.longest_m1 + 1) * (40 if settings.is_t1(t) else 32)
    stuck = (before.ref_ok and not before.run and queue.fill() == 0 and not new and before.output > 16
             and age < interval and not rtog_toggled and settings.epoch == before.epoch_last)
    room = int(R[i][1])
    credit_before = state.credit
    s0, s1 = model.visit(t, pacer_ready=bool(room))
    after = model.loops[t]
    w = W[i]
    if int(w[1]) != t or int(w[2], 16) != s0 or int(w[3], 16) != s1:
        fail(f'visit {i} trib {t} edge {ev}: S0 {w[2]} S1 {w[3]}, model {s0:016x} {s1:016x} (y {after.output} run {after.run})')
    release = len(model.played[t]) > len(released[t])
    if int(w[4]) != int(release) or (release and int(w[5]) != 1 - after.run):
        fail(f'visit {i} trib {t}: release {w[4]} ais {w[5]}, model {int(release)} ais {1 - after.run}')
    if release:
        released[t].append(model.played[t][-1])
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
    if new and after.longest_m1 > before.longest_m1 and not rtog_toggled:
        stats['longest raised'] += 1
    if before.longest_m1 and after.longest_m1 < before.longest_m1:
        stats['longest cleared at a reference event'] += 1
    if dropped[t] and rtog_toggled:
        stats['visits after a dropped packet, rtog toggled'] += 1
        if new:
            stats['visits after a dropped packet and a commit'] += 1
    dropped[t] = 0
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

# egress words against the model's played words
out = defaultdict(list)
for o in lines['O']:
    out[int(o[1])].append(int(o[2], 16))
for t in sorted(set(out) | set(released)):
    got, exp = out[t], released[t]
    if got != exp[:len(got)] or len(exp) - len(got) > 2:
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

print(f'settings FILL_SHIFT {fs} KP {kp} KI {ki}; visits compared: {n} of {len(A)}, packets {len(lines["P"])}, commits {len(lines["C"])}')
for key in sorted(stats):
    print(f'  {key}: {stats[key]}')
compared = n - stats['visits in the warm-up, not compared']
if compared < args.min_visits:
    fail(f'{compared} visits compared, fewer than {args.min_visits}')
print(f'loop_unit_visits={compared}')
print(f'loop_unit_errors={errors}')
print('loop unit check:', 'PASS' if errors == 0 else f'FAIL ({errors} errors)')
sys.exit(0 if errors == 0 else 1)
