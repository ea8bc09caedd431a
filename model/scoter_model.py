#!/usr/bin/env python3
"""Cycle-level model of the Scoter-RTR allocation, from the links to the output registers."""

import argparse
import collections
import multiprocessing
import random
import sys

PORTS = 6
LANES = 4
BANKS = 4
COUNT_MAX = 31
SENT_AVG_MASK = (1 << 14) - 1
AGE_MAX = 63
KEY_SATURATED = 0xFF
NEVER = 1 << 60

# link and neighbour delays, in edges
FLIT_WIRE = 1
CREDIT_WIRE = 1
SENDER_TURN = 5
SINK_TURN = 6
CREDIT_COUNT = 1

OPTIONS = ("A", "B", "inloop")
TRAFFIC = ("uniform", "mix", "single", "phase")
RULES = ("keep_owner", "candidate_lanes", "net_lanes", "early_head", "cancel_mask")
PROPOSED = ("keep_owner", "candidate_lanes", "net_lanes", "early_head")
FAULTS = ("lock_ignored", "window_unchecked", "short_queue", "credit_twice", "no_cascade", "no_trim", "lanes_reversed", "sub_channels_unbounded")


class CheckError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise CheckError(message)


def leading_one(x):
    return x.bit_length() - 1 if x > 0 else 0


class Config:
    def __init__(self, vcs=6, option="A", depth=6, traffic="uniform", cycles=8000, warmup=2000,
                 seed=1, packet=4, rules=(), fault=None, weights=None, shift=4, trace=None):
        rules = PROPOSED if rules == "proposed" else tuple(rules)
        check(4 <= vcs <= 8, "V must be 4 to 8")
        check(option in OPTIONS, f"option must be one of {OPTIONS}")
        check(traffic in TRAFFIC, f"traffic must be one of {TRAFFIC}")
        check(all(r in RULES for r in rules), f"rules must be among {RULES}")
        check(fault in FAULTS + (None,), f"fault must be one of {FAULTS}")
        self.vcs = vcs
        self.option = option
        self.depth = depth
        self.traffic = traffic
        self.cycles = cycles
        self.warmup = warmup
        self.seed = seed
        self.packet = packet
        self.rules = frozenset(rules)
        self.fault = fault
        self.weights = weights or [1] * vcs
        self.shift = shift
        self.trace = trace
        self.rows = 64 // vcs
        self.credits = 4 * self.rows
        self.queue_depth = (3 * vcs) // 4 - (1 if fault == "short_queue" else 0)


class InputVC:
    """Flits of one input VC, numbered from 0 in order, and the partition's state for the VC."""

    def __init__(self, credits):
        self.route = []
        self.head = []
        self.tail = []
        self.packet = []
        self.first = []
        self.last = []
        self.arrive = []
        self.written = []
        self.landed = []
        self.received = 0
        self.read = 0
        self.filled = 0
        self.owed = 0
        self.sent_avg = 0
        self.age = 0
        self.sender_credit = credits


class Router:
    def __init__(self, cfg):
        self.cfg = cfg
        V = cfg.vcs
        self.rng = random.Random(cfg.seed)
        self.packets = 0
        self.vc = [[InputVC(cfg.credits) for _ in range(V)] for _ in range(PORTS)]
        idle = (0, False, 0, 0, 0, False, 0)

        # partition
        self.rx = [[] for _ in range(PORTS)]
        self.queue = [[collections.deque() for _ in range(BANKS)] for _ in range(PORTS)]
        self.fill_pointer = [0] * PORTS
        self.credit_pointer = [0] * PORTS
        self.sender_pointer = [0] * PORTS
        self.req = [[idle] * V for _ in range(PORTS)]
        self.win_add = [[0] * V for _ in range(PORTS)]
        self.lanes = []

        # allocator
        self.ai = [[idle] * V for _ in range(PORTS)]
        self.credit = [[cfg.credits] * V for _ in range(PORTS)]
        self.credit_return = [[0] * V for _ in range(PORTS)]
        self.window = [[0] * V for _ in range(PORTS)]
        self.g0 = [[0] * V for _ in range(PORTS)]
        self.g1 = [[0] * V for _ in range(PORTS)]
        self.g2 = [[0] * V for _ in range(PORTS)]
        self.grant_info = {}
        self.lock = [[-1] * V for _ in range(PORTS)]
        self.last_owner = [[0] * V for _ in range(PORTS)]
        self.closed = [[False] * V for _ in range(PORTS)]
        self.kc_lock = [[-1] * V for _ in range(PORTS)]
        self.kc_order = [[] for _ in range(PORTS)]
        self.kc_cap = [4] * PORTS
        self.kc_lanes = [[LANES] * V for _ in range(PORTS)]
        self.kc_req = self.ai
        self.lane_pointer = [0] * PORTS
        self.trim_pointer = [0] * PORTS
        self.cancel_flag = [[False] * V for _ in range(PORTS)]
        self.trim_flag = [[False] * V for _ in range(PORTS)]

        # delay lines, keyed by the edge at which the value lands
        self.sender_line = collections.defaultdict(list)
        self.sink_line = collections.defaultdict(list)

        # scoreboard and counters
        self.owner = [[None] * V for _ in range(PORTS)]
        self.departed = [[0] * V for _ in range(PORTS)]
        self.out_flits = [0] * PORTS
        self.vc_flits = [[0] * V for _ in range(PORTS)]
        self.head_latency = []
        self.loss = collections.Counter()
        self.stats = collections.Counter()

    # traffic

    def active(self, p, v):
        return self.cfg.traffic != "single" or (p == 0 and v == 0)

    def new_packet(self, p, v):
        cfg = self.cfg
        s = self.vc[p][v]
        if cfg.traffic in ("uniform", "phase"):
            length = cfg.packet
            route = self.rng.randrange(PORTS)
        elif cfg.traffic == "mix":
            length = self.rng.choice((1, 9))
            route = self.rng.randrange(PORTS)
        else:
            length = cfg.packet
            route = 1
        first = len(s.route)
        for i in range(length):
            s.route.append(route)
            s.head.append(i == 0)
            s.tail.append(i == length - 1)
            s.packet.append(self.packets)
            s.first.append(first)
            s.last.append(first + length - 1)
            s.arrive.append(NEVER)
            s.written.append(NEVER)
            s.landed.append(NEVER)
        self.packets += 1

    # one cycle: the values of edge t+1 from those of edge t

    def step(self, t):
        final, cancelled = self.trim(t)

        for (o, p, v, i) in self.lanes:
            self.depart(t + 1, o, p, v, i, t >= self.cfg.warmup)

        lanes_next = []
        win_add_next = []
        req_next = []
        for p in range(PORTS):
            win_add, req = self.partition(t, p, final[p], lanes_next)
            win_add_next.append(win_add)
            req_next.append(req)
        sub_channels = collections.Counter(o for (o, p, v, i) in lanes_next)
        check(max(sub_channels.values(), default=0) <= LANES, f"t={t} an output gets more than four flits")

        rx_next = self.senders(t)
        grants = self.allocate(t)
        self.key_compare(t)
        self.update(t, grants, final, cancelled)

        self.ai = self.req
        self.req = req_next
        self.win_add = win_add_next
        self.lanes = lanes_next
        for p in range(PORTS):
            for (v, i) in rx_next[p]:
                self.vc[p][v].received += 1
            self.rx[p] = rx_next[p]

    # input and request units of one partition in cycle t

    def partition(self, t, p, final, lanes_next):
        cfg = self.cfg
        V = cfg.vcs
        vcs = self.vc[p]

        # lane reads at t+1
        used = 0
        for v in range(V):
            k = final[v]
            if not k:
                continue
            s = vcs[v]
            o, head, tail_reach, take = self.grant_info[(p, v)][:4]
            read = range(s.read, s.read + k)
            if cfg.fault == "lanes_reversed":
                read = reversed(read)
            for i in read:
                check(s.landed[i] <= t, f"t={t} in{p} vc{v} flit {i} is granted before it is in the window")
                check(s.route[i] == o, f"t={t} in{p} vc{v} flit {i} is granted to output {o} but routes to {s.route[i]}")
                lanes_next.append((o, p, v, i))
            if head:
                check(s.head[s.read], f"t={t} in{p} vc{v} locks output VC {o}.{v} without a head")
            if tail_reach and k == take:
                check(s.tail[s.read + k - 1], f"t={t} in{p} vc{v} frees output VC {o}.{v} before its tail")
            s.read += k
            s.owed += k
            used += k
        check(used <= LANES, f"t={t} in{p} reads {used} lanes")

        # credit return upstream
        budget = LANES
        start = self.credit_pointer[p]
        for j in range(V):
            v = (start + j) % V
            s = vcs[v]
            n = min(s.owed - final[v], budget)
            if n > 0:
                s.owed -= n
                budget -= n
                self.sender_line[t + 1 + CREDIT_WIRE + SENDER_TURN].append((p, v, n))
                self.credit_pointer[p] = (v + 1) % V
            if not budget:
                break

        # write queues
        for (v, i) in self.rx[p]:
            self.queue[p][i % BANKS].append((v, i))
        for b in range(BANKS):
            q = self.queue[p][b]
            if q:
                v, i = q.popleft()
                vcs[v].written[i] = t + 1
            check(len(q) <= cfg.queue_depth, f"t={t} in{p} bank {b} write queue holds {len(q)}")
            self.stats["queue_max"] = max(self.stats["queue_max"], len(q))

        # head window fills
        # Each VC asks for the banks of its next flits, in sequence, and keeps
        # them up to the first one it loses. A bank goes to the first VC in the
        # rotating order that asks for it, but a VC gives up the rest of its run
        # from the first bank that an earlier VC is sure to keep.
        win_add = [0] * V
        port_busy = [False] * BANKS
        start = self.fill_pointer[p]
        self.fill_pointer[p] = (start + 1) % V
        order = [(start + j) % V for j in range(V)]
        asks = {}
        for v in order:
            s = vcs[v]
            free = cfg.depth - (s.filled - s.read)
            bypass = s.filled == s.read or s.landed[s.filled - 1] <= t
            banks = []
            i = s.filled
            while free > 0 and i < s.received and len(banks) < BANKS:
                if bypass and s.arrive[i] == t:
                    break
                banks.append(i % BANKS)
                i += 1
                free -= 1
            asks[v] = banks
        first = [None] * BANKS
        for v in order:
            for b in asks[v]:
                if first[b] is None:
                    first[b] = v
        sure = {}
        for v in order:
            sure[v] = []
            for b in asks[v]:
                if first[b] != v:
                    break
                sure[v].append(b)
        owner = [None] * BANKS
        taken = set()
        for v in order:
            for b in asks[v]:
                if b in taken:
                    break
                if owner[b] is None:
                    owner[b] = v
            taken.update(sure[v])
        for v in order:
            s = vcs[v]
            free = cfg.depth - (s.filled - s.read)
            bypass = s.filled == s.read or s.landed[s.filled - 1] <= t
            while free > 0 and s.filled < s.received:
                i = s.filled
                if bypass and s.arrive[i] == t:
                    if port_busy[i % BANKS]:
                        break
                    s.landed[i] = t + 1
                elif owner[i % BANKS] == v and not port_busy[i % BANKS]:
                    port_busy[i % BANKS] = True
                    s.landed[i] = t + 2
                    bypass = False
                else:
                    self.stats["refill_collisions"] += 1
                    break
                s.filled += 1
                free -= 1
                win_add[v] += 1

        # requests and rank keys
        req = []
        for v in range(V):
            s = vcs[v]
            sent = final[v]
            waiting = s.received - s.read
            check(waiting <= cfg.credits, f"t={t} in{p} vc{v} holds {waiting} flits")
            s.sent_avg = (s.sent_avg - (s.sent_avg >> cfg.shift) + (sent << 4)) & SENT_AVG_MASK
            s.age = 0 if (waiting == 0 or sent) else min(s.age + 1, AGE_MAX)
            ratio = 0
            if waiting and s.age == AGE_MAX:
                ratio = 15
            elif waiting:
                ratio = leading_one(cfg.weights[v] * waiting) - leading_one((s.sent_avg >> cfg.shift) + 1) + 7
                ratio = max(0, min(14, ratio))
            req.append(self.request(s, t, (ratio << 4) | (s.age >> 2)))
        return win_add, req

    def request(self, s, t, key):
        i = s.read
        count, tail, route = self.packet_request(s, t, i)
        next_count, next_tail, next_route = 0, False, 0
        if tail:
            next_count, next_tail, next_route = self.packet_request(s, t, s.last[i] + 1)
        return (count, tail, route, key, next_count, next_tail, next_route)

    def packet_request(self, s, t, i):
        # Counts flits received by edge t; the head must be in the window by edge t+1.
        if i >= s.received:
            return (0, False, 0)
        if s.landed[s.first[i]] > t + 1:
            return (0, False, s.route[i])
        last = s.last[i]
        count = min(last, s.received - 1) - i + 1
        tail = last < s.received and count < COUNT_MAX
        return (min(count, COUNT_MAX), tail, s.route[i])

    # upstream routers, into the receive registers of edge t+1

    def senders(self, t):
        cfg = self.cfg
        V = cfg.vcs
        for (p, v, n) in self.sender_line.pop(t, ()):
            s = self.vc[p][v]
            s.sender_credit += n
            check(s.sender_credit <= cfg.credits, f"t={t} sender of in{p} vc{v} holds {s.sender_credit} credits")
        rx_next = [[] for _ in range(PORTS)]
        for p in range(PORTS):
            budget = LANES
            start = self.sender_pointer[p]
            self.sender_pointer[p] = (start + (LANES if cfg.traffic == "phase" else 1)) % V
            for j in range(V):
                v = (start + j) % V
                if not self.active(p, v):
                    continue
                s = self.vc[p][v]
                n = min(s.sender_credit, budget, 1 if cfg.traffic == "phase" else LANES)
                for i in range(s.received, s.received + n):
                    if i == len(s.route):
                        self.new_packet(p, v)
                    s.arrive[i] = t + 1
                    rx_next[p].append((v, i))
                s.sender_credit -= n
                budget -= n
                if not budget:
                    break
        return rx_next

    # allocator

    def served(self, req, inflight):
        """Flits left to grant, tail and route of the packet that the next grant serves."""
        count, tail, route, key, next_count, next_tail, next_route = req
        if "early_head" in self.cfg.rules and tail and inflight >= count and next_count:
            return next_count - (inflight - count), next_tail, next_route
        return count - inflight, tail, route

    def key_compare(self, t):
        cfg = self.cfg
        V = cfg.vcs
        ai = self.ai
        lock = self.lock

        # candidates
        candidate = [[-1] * V for _ in range(PORTS)]
        best = [[-1] * V for _ in range(PORTS)]
        routes = [set() for _ in range(PORTS)]
        estimate = [[None] * V for _ in range(PORTS)]
        for v in range(V):
            for p in range(PORTS):
                req = ai[p][v]
                left, tail, route = self.served(req, self.g0[p][v] + self.g1[p][v])
                if req[0] <= 0 and left <= 0:
                    continue
                estimate[p][v] = (left, route)
                routes[p].add(route)
                if req[3] > best[route][v]:
                    best[route][v] = req[3]
                    candidate[route][v] = p
                elif req[3] == best[route][v] == KEY_SATURATED:
                    # saturated keys in turn, from the input after the last owner
                    turn = lambda q: (q - self.last_owner[route][v] - 1) % PORTS
                    if turn(p) < turn(candidate[route][v]):
                        candidate[route][v] = p
        if cfg.fault != "lock_ignored":
            for o in range(PORTS):
                for v in range(V):
                    if lock[o][v] >= 0:
                        candidate[o][v] = lock[o][v]

        # rank order at each output
        order = []
        for o in range(PORTS):
            ranked = sorted((-ai[candidate[o][v]][v][3], candidate[o][v], v) for v in range(V) if candidate[o][v] >= 0)
            order.append([(p, v) for (_, p, v) in ranked])

        cap = [2 if len(routes[p]) >= 2 else 4 for p in range(PORTS)]

        # lane split
        lanes = [[LANES] * V for _ in range(PORTS)]
        if cfg.option == "A":
            for p in range(PORTS):
                lanes[p] = [0] * V
                left = LANES
                start = self.lane_pointer[p]
                self.lane_pointer[p] = (start + 1) % V
                for j in range(V):
                    v = (start + j) % V
                    if estimate[p][v] is None or not left:
                        continue
                    flits, route = estimate[p][v]
                    if self.credit[route][v] <= 0 or lock[route][v] not in (-1, p):
                        continue
                    if "candidate_lanes" in cfg.rules and candidate[route][v] != p:
                        continue
                    window = self.window[p][v]
                    if "net_lanes" in cfg.rules:
                        flits -= self.kc_lanes[p][v]
                        window += self.win_add[p][v] - self.kc_lanes[p][v]
                    n = max(0, min(cap[p], flits, window, self.credit[route][v], left))
                    lanes[p][v] = n
                    left -= n

        self.kc_lock = [row[:] for row in lock]
        self.kc_order = order
        self.kc_cap = cap
        self.kc_lanes = lanes
        self.kc_req = ai

    def allocate(self, t):
        cfg = self.cfg
        V = cfg.vcs
        inloop = cfg.option == "inloop"
        self.lock_next = [row[:] for row in self.lock]
        self.last_owner_next = [row[:] for row in self.last_owner]
        self.closed_next = [[False] * V for _ in range(PORTS)]
        self.pending = {}
        grants = [[0] * V for _ in range(PORTS)]
        lanes_used = [0] * PORTS
        trace = cfg.trace is not None and cfg.trace[0] <= t < cfg.trace[1]
        first = t % PORTS if inloop else 0
        for j in range(PORTS):
            o = (first + j) % PORTS
            taken = 0
            notes = []
            for (p, v) in self.kc_order[o]:
                if self.trim_flag[p][v] and "cancel_mask" in cfg.rules:
                    notes.append(f"{p}.{v}:masked")
                    self.loss["masked"] += 1
                    continue
                locked = self.lock[o][v]
                if locked != self.kc_lock[o][v] or self.closed[o][v]:
                    if not ("keep_owner" in cfg.rules and self.kc_lock[o][v] < 0 and locked == p):
                        notes.append(f"{p}.{v}:dropped")
                        self.loss["dropped"] += 1
                        continue
                req = self.kc_req[p][v]
                inflight = self.g0[p][v] + self.g1[p][v] + self.g2[p][v]
                avail, tail, route = self.served(req, inflight)
                if route != o:
                    notes.append(f"{p}.{v}:stale")
                    self.loss["stale route"] += 1
                    continue
                check(avail >= 0 or req[0] == COUNT_MAX, f"t={t} in{p} vc{v} count {req[0]} is below in-flight {inflight}")
                avail = max(avail, 0)
                window = LANES if cfg.fault == "window_unchecked" else self.window[p][v]
                terms = [("cap", self.kc_cap[p]), ("count", avail), ("window", window),
                         ("credit", self.credit[o][v]), ("lanes", self.kc_lanes[p][v])]
                if inloop:
                    terms.append(("lanes", LANES - lanes_used[p]))
                reason, e = min(terms, key=lambda term: term[1])
                take = e if cfg.fault == "sub_channels_unbounded" else min(e, LANES - taken)
                if e < LANES - taken:
                    if reason == "count" and tail and avail == 0:
                        reason = "next head"
                    self.loss[reason] += 1
                notes.append(f"{p}.{v}:{take}/{e}({reason})")
                if take <= 0:
                    continue
                taken += take
                lanes_used[p] += take
                grants[p][v] = take
                head = locked < 0
                tail_reach = tail and take == avail
                after = -1 if tail_reach else p
                self.lock_next[o][v] = after
                if head:
                    self.last_owner_next[o][v] = p
                # A whole packet in one grant leaves the lock as it was, so option B must drop the next candidate
                # itself in case the trim cuts the grant and the give-back locks the output VC again.
                self.closed_next[o][v] = cfg.option == "B" and head and tail_reach
                self.pending[(p, v)] = (o, head, tail_reach, take, locked, after)
            if trace:
                print(f"edge {t + 1} out{o} S={taken} " + " ".join(notes))
        return grants

    def trim(self, t):
        """Option B: the grants of edge t cut to four lanes per input, in the stage after SA."""
        V = self.cfg.vcs
        grants = self.g0
        cancelled = [[0] * V for _ in range(PORTS)]
        if self.cfg.option != "B":
            return grants, cancelled
        final = [[0] * V for _ in range(PORTS)]
        for p in range(PORTS):
            left = LANES
            start = self.trim_pointer[p]
            self.trim_pointer[p] = (start + 1) % V
            for j in range(V):
                v = (start + j) % V
                g = grants[p][v]
                if not g:
                    continue
                keep = 0 if self.cancel_flag[p][v] else min(g, left)
                if self.cfg.fault == "no_trim":
                    keep = g
                left -= keep
                final[p][v] = keep
                cancelled[p][v] = g - keep
                self.stats["cancelled_flits"] += g - keep
        return final, cancelled

    def give_back(self, p, v, info, n, kept):
        o, head, tail_reach, take, before, after = info
        self.credit[o][v] += n
        if kept == 0:
            restored = before
        elif tail_reach:
            restored = p
        else:
            restored = after
        if restored != after:
            check(self.lock_next[o][v] == after, f"in{p} vc{v} output VC {o}.{v} changed under a cancelled grant")
            self.lock_next[o][v] = restored

    def update(self, t, grants, final, cancelled):
        cfg = self.cfg
        V = cfg.vcs
        for o in range(PORTS):
            for v in range(V):
                self.credit[o][v] += self.credit_return[o][v]
        for (p, v), info in self.grant_info.items():
            if cancelled[p][v]:
                self.give_back(p, v, info, cancelled[p][v], final[p][v])
        info_next = {}
        for p in range(PORTS):
            for v in range(V):
                g = grants[p][v]
                w = self.window[p][v] - g + self.win_add[p][v] + cancelled[p][v]
                check(0 <= w <= cfg.depth, f"t={t} in{p} vc{v} window count {w}")
                self.window[p][v] = w
                self.g2[p][v] = self.g1[p][v]
                self.g1[p][v] = self.g0[p][v] - cancelled[p][v]
                self.g0[p][v] = g
                if g:
                    info = self.pending[(p, v)]
                    self.credit[info[0]][v] -= g
                    info_next[(p, v)] = info
        for o in range(PORTS):
            for v in range(V):
                c = self.credit[o][v]
                check(0 <= c <= cfg.credits, f"t={t} output VC {o}.{v} holds {c} credits")
        self.lock = self.lock_next
        self.last_owner = self.last_owner_next
        self.closed = self.closed_next
        self.grant_info = info_next
        # SA made the VC's grant of edge t+1 from state that still counted the cancelled flits, so that grant
        # names later flits and must go too. A grant cancelled this way cancels the next one in turn.
        cascade = cfg.fault != "no_cascade"
        trimmed = [[cancelled[p][v] > 0 and not self.cancel_flag[p][v] for v in range(V)] for p in range(PORTS)]
        self.cancel_flag = [[cancelled[p][v] > 0 and (cascade or trimmed[p][v]) for v in range(V)] for p in range(PORTS)]
        self.trim_flag = trimmed

        returns = [[0] * V for _ in range(PORTS)]
        for (o, v) in self.sink_line.pop(t + 1, ()):
            returns[o][v] += 1
        self.credit_return = returns

    # output registers and scoreboard

    def depart(self, edge, o, p, v, i, measuring):
        s = self.vc[p][v]
        check(i == self.departed[p][v], f"edge {edge} in{p} vc{v} flit {i} leaves out of order")
        self.departed[p][v] += 1
        owner = self.owner[o][v]
        if owner is None:
            check(s.head[i], f"edge {edge} output VC {o}.{v} takes a body flit of in{p} with no packet open")
            if not s.tail[i]:
                self.owner[o][v] = (p, s.packet[i])
            self.head_latency.append(edge - s.arrive[i])
        else:
            check(owner == (p, s.packet[i]), f"edge {edge} output VC {o}.{v} interleaves in{p} into a packet of in{owner[0]}")
            if s.tail[i]:
                self.owner[o][v] = None
        returned = edge + FLIT_WIRE + SINK_TURN + CREDIT_WIRE + CREDIT_COUNT
        self.sink_line[returned].append((o, v))
        if self.cfg.fault == "credit_twice" and s.tail[i]:
            self.sink_line[returned + 1].append((o, v))
        if measuring:
            self.out_flits[o] += 1
            self.vc_flits[p][v] += 1

    def run(self):
        for t in range(self.cfg.cycles):
            self.step(t)
        return self.result()

    def result(self):
        cfg = self.cfg
        span = cfg.cycles - cfg.warmup
        per_output = [n / span for n in self.out_flits]
        return {
            "vcs": cfg.vcs,
            "option": cfg.option,
            "rules": sorted(cfg.rules),
            "depth": cfg.depth,
            "traffic": cfg.traffic,
            "throughput": sum(per_output) / PORTS,
            "per_output": per_output,
            "vc_rate": self.vc_flits[0][0] / span,
            "head_latency": min(self.head_latency) if self.head_latency else None,
            "cancelled": self.stats["cancelled_flits"] / span / PORTS,
            "queue_max": self.stats["queue_max"],
            "loss": dict(self.loss),
        }


def simulate(**kwargs):
    return Router(Config(**kwargs)).run()


# tables for the model results

def table_runs(cycles, warmup):
    runs = []
    for traffic in ("uniform", "mix"):
        for vcs in range(4, 9):
            for (label, option, rules) in THROUGHPUT_COLUMNS:
                runs.append(dict(vcs=vcs, option=option, rules=rules, traffic=traffic, cycles=cycles, warmup=warmup))
    for packet in SINGLE_PACKETS:
        for depth in (4, 6, 8):
            for (label, option, rules) in SINGLE_COLUMNS:
                runs.append(dict(vcs=6, option=option, rules=rules, traffic="single", packet=packet, depth=depth,
                                 cycles=2000, warmup=500))
    return runs


THROUGHPUT_COLUMNS = (
    ("A", "A", ()),
    ("A, proposed", "A", PROPOSED),
    ("B", "B", ()),
    ("B, masked", "B", ("cancel_mask",)),
    ("B, masked, early head", "B", ("cancel_mask", "early_head")),
    ("trim in loop", "inloop", ()),
)

SINGLE_PACKETS = (4, 64, 1000)

SINGLE_COLUMNS = (
    ("A", "A", ()),
    ("A, proposed", "A", PROPOSED),
    ("B", "B", ()),
)


def run_one(kwargs):
    return simulate(**kwargs)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def tables(jobs, cycles, warmup):
    runs = table_runs(cycles, warmup)
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(run_one, runs)
    found = {}
    for kwargs, r in zip(runs, results):
        found[(kwargs["traffic"], kwargs["vcs"], kwargs["option"], tuple(kwargs["rules"]),
               kwargs.get("packet", 4), kwargs.get("depth", 6))] = r

    text = []
    for traffic, title in (("uniform", "Saturation throughput, uniform 4-flit packets (flits per output per cycle)"),
                           ("mix", "Saturation throughput, 1- and 9-flit packets mixed (flits per output per cycle)")):
        rows = []
        for vcs in range(4, 9):
            row = [str(vcs)]
            for (label, option, rules) in THROUGHPUT_COLUMNS:
                row.append(f"{found[(traffic, vcs, option, rules, 4, 6)]['throughput']:.2f}")
            rows.append(row)
        text.append(list_table(title, ["V"] + [c[0] for c in THROUGHPUT_COLUMNS], rows))

    rows = []
    for packet in SINGLE_PACKETS:
        for depth in (4, 6, 8):
            row = [str(packet), str(depth)]
            for (label, option, rules) in SINGLE_COLUMNS:
                row.append(f"{found[('single', 6, option, rules, packet, depth)]['vc_rate']:.2f}")
            rows.append(row)
    header = ["packet (flits)", "D"] + [c[0] for c in SINGLE_COLUMNS]
    text.append(list_table("One VC alone, V = 6 (flits per cycle)", header, rows))

    latency = min(r["head_latency"] for r in results if r["head_latency"] is not None)
    queue = max(r["queue_max"] for r in results)
    text.append(f"Uncontended head latency: {latency} cycles. Deepest write queue seen: {queue} entries.\n")
    return "\n".join(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Scoter-RTR allocation model")
    parser.add_argument("--vcs", type=int, default=6)
    parser.add_argument("--option", default="A", choices=OPTIONS)
    parser.add_argument("--rule", action="append", default=[], choices=RULES + ("proposed",))
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--traffic", default="uniform", choices=TRAFFIC)
    parser.add_argument("--packet", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=8000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", type=int, nargs=2, metavar=("FROM", "TO"))
    parser.add_argument("--table", action="store_true", help="run every configuration of the results tables")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    args = parser.parse_args(argv)

    if args.table:
        print(tables(args.jobs, args.cycles, args.warmup))
        return 0

    rules = PROPOSED if "proposed" in args.rule else args.rule
    r = simulate(vcs=args.vcs, option=args.option, rules=rules, depth=args.depth, traffic=args.traffic,
                 packet=args.packet, cycles=args.cycles, warmup=args.warmup, seed=args.seed, trace=args.trace)
    print(f"V={r['vcs']} option {r['option']} {'+'.join(r['rules']) or 'spec rules'} D={r['depth']} {r['traffic']}: "
          f"{r['throughput']:.3f} flits/output/cycle, in0 vc0 {r['vc_rate']:.3f} flits/cycle, "
          f"head latency {r['head_latency']}, cancelled {r['cancelled']:.3f}, write queue max {r['queue_max']}")
    total = sum(r["loss"].values()) or 1
    print("offers below the free sub-channels: " +
          ", ".join(f"{k} {100 * n / total:.0f}%" for k, n in sorted(r["loss"].items(), key=lambda kv: -kv[1])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
