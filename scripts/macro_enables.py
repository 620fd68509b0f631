#!/usr/bin/env python3
# Macro enables against the traffic at the ports

import argparse
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RECORDER = ROOT / "tests" / "macro_enables" / "macro_enables_top.sv"
RECORDER_TOP = "macro_enables_top"
BENCH_TOP = "rotorua_ude_tb"

# Macro ports in the order of the recorder's enable vector
PORTS = [
    "u_ah_tag",
    "u_ah_entry_lo",
    "u_ah_entry_hi",
    "u_ctx_send",
    "u_ctx_recv",
    "u_mcast_group",
    "u_idx_prod.read",
    "u_idx_prod.write",
    "u_idx_cons.read",
    "u_idx_cons.write",
    "u_pbuf0_even",
    "u_pbuf0_odd",
    "u_pbuf1_even",
    "u_pbuf1_odd",
    "u_cq_stage",
]

# Figures from the interface specification and the plan
CACHE_ENTRIES = 256
INDEX_WORDS = 64
PAYLOAD_BEATS = 128
BEATS_PER_MACRO = 64
GROUP_SLOTS = 16
HEADER_BYTES = 62
BEAT_BYTES = 32
GRH_BYTES = 40

# Ring flit kinds and address ranges
FLIT_READ = 0
FLIT_WRITE = 1
FLIT_RESPONSE = 2
RING_OK = 0
RING_ERROR = 1
RING_RETRY = 2
AH_INVALIDATE = 0x0101
CONTEXTS = range(0x1000, 0x1200)
PRODUCERS = range(0x2000, 0x2100)
CONSUMERS = range(0x2100, 0x2200)
GROUPS = range(0x3000, 0x3100)

# Upper bound of each port in terms of the run's traffic
# A payload macro is held to its pair's bound, because the specification does
# not say which buffer a packet takes.
EVEN_PAIR = "u_pbuf0_even+u_pbuf1_even"
ODD_PAIR = "u_pbuf0_odd+u_pbuf1_odd"
PAIRS = {
    EVEN_PAIR: ("u_pbuf0_even", "u_pbuf1_even"),
    ODD_PAIR: ("u_pbuf0_odd", "u_pbuf1_odd"),
}
BOUNDS = {
    "u_ah_tag": "W + F + I1 + 256*Ia + 256*Rc",
    "u_ah_entry_lo": "W + F",
    "u_ah_entry_hi": "W + F",
    "u_ctx_send": "W + Cw",
    "u_ctx_recv": "Q + Cr + Cw",
    "u_mcast_group": "M + Gr + Gw",
    "u_idx_prod.read": "Q + D + Xr + Xp + Xc",
    "u_idx_prod.write": "D + Xp + 64*Rc",
    "u_idx_cons.read": "Q + D + Xr + Xp + Xc",
    "u_idx_cons.write": "Q + Xc + 64*Rc",
    "u_pbuf0_even": "Pe + Be + 64*Ra",
    "u_pbuf0_odd": "Po + Bo + 64*Ra",
    "u_pbuf1_even": "Pe + Be + 64*Ra",
    "u_pbuf1_odd": "Po + Bo + 64*Ra",
    EVEN_PAIR: "Pe + Be + 64*Ra",
    ODD_PAIR: "Po + Bo + 64*Ra",
    "u_cq_stage": "2*S",
}

# Traffic terms, counted at the ports
# Ring terms count the requests for the node that were not answered RETRY.
TERMS = [
    ("W", "work requests accepted"),
    ("F", "fills accepted"),
    ("D", "doorbells accepted"),
    ("Rc", "core reset releases, the first included"),
    ("Ra", "core resets asserted after the first release"),
    ("I1", "ring writes of AH_INVALIDATE for one handle"),
    ("Ia", "ring writes of AH_INVALIDATE for all handles"),
    ("Cr", "ring reads of a QP context word"),
    ("Cw", "ring writes of QP context word 1"),
    ("Gr", "ring reads of a group entry word"),
    ("Gw", "ring writes of group entry word 3"),
    ("Xr", "ring reads of an index"),
    ("Xp", "ring writes of a producer index"),
    ("Xc", "ring writes of a consumer index"),
    ("U", "unicast packets with a whole header"),
    ("Mh", "multicast packets with a whole header"),
    ("G", "replicas of those at most, by the counts written to their group entries, 16 before the first write"),
    ("Q", "replicas at most, U + G"),
    ("M", "multicast packets with a second beat"),
    ("Pe", "even payload beats received, 128 at most a packet"),
    ("Po", "odd payload beats received, 128 at most a packet"),
    ("Be", "even payload beats on the DMA port"),
    ("Bo", "odd payload beats on the DMA port"),
    ("S", "replicas started on the DMA port (GRH beat 0)"),
]

NOTES = [
    "enables while the core is in reset are listed and not bounded, because the specification states no "
    "macro access in reset",
    "the specification does not say which buffer a packet takes, so each payload macro is held to the bound "
    "of its even or odd pair",
]


def bound(formula, terms):
    return eval(formula, {"__builtins__": {}}, dict(terms))


def fail(message):
    print(f"macro_enables: {message}")
    print("macro_enables: FAIL")
    sys.exit(1)


class Packet:
    def __init__(self):
        self.bytes = 0
        self.beats = []
        self.second_edge = None

    def header_byte(self, index):
        beat = index // BEAT_BYTES
        if beat >= len(self.beats):
            return None
        return (self.beats[beat] >> (8 * (index % BEAT_BYTES))) & 0xFF

    def field(self, first, length):
        value = 0
        for index in range(first, first + length):
            byte = self.header_byte(index)
            if byte is None:
                return None
            value = (value << 8) | byte
        return value

    def multicast(self):
        # Destination IPv4 address in 224.0.0.0/4 and destination QPN 0xFF_FFFF
        address = self.field(30, 4)
        qpn = self.field(47, 3)
        return address is not None and qpn is not None and address >> 28 == 0xE and qpn == 0xFF_FFFF

    def group_entry(self):
        address = self.field(30, 4)
        index = 0
        for shift in range(0, 32, 6):
            index ^= (address >> shift) & 0x3F
        return index

    def payload_beats(self):
        # Payload beat k holds stream bytes 62 + 32k on, and a buffer holds 128 beats
        payload = max(0, self.bytes - HEADER_BYTES)
        return min(PAYLOAD_BEATS, math.ceil(payload / BEAT_BYTES))


def new_terms():
    return {name: 0 for name, _ in TERMS}


def packet_terms(packets, groups, terms):
    # Count the packets, their replicas and their payload beats
    for packet in packets:
        multicast = len(packet.beats) >= 2 and packet.multicast()
        if multicast:
            terms["M"] += 1
        if packet.bytes >= HEADER_BYTES:
            if not multicast:
                terms["U"] += 1
            else:
                terms["Mh"] += 1
                terms["G"] += groups.replicas(packet.group_entry(), packet.second_edge)
        beats = packet.payload_beats()
        terms["Pe"] += (beats + 1) // 2
        terms["Po"] += beats // 2
    terms["Q"] = terms["U"] + terms["G"]


class RingRequest:
    def __init__(self, ring_cycle, value):
        self.ring_cycle = ring_cycle
        self.kind = value >> 94
        self.hops = (value >> 90) & 0xF
        self.tag = (value >> 80) & 0xFF
        self.address = (value >> 64) & 0xFFFF
        self.data = value & ((1 << 64) - 1)
        self.status = None
        self.answer_cycle = None


def resolve_ring(requests, responses):
    # Give each request for the node the status of its response
    # A RETRY comes back in place, in the next ring cycle. Any other response
    # answers the oldest taken request with its tag and address. A request
    # without a response was lost in a reset, so it may have taken effect.
    unmatched = 0
    for ring_cycle, clk_cycle, value in responses:
        status = (value >> 88) & 3
        tag = (value >> 80) & 0xFF
        address = (value >> 64) & 0xFFFF
        if status == RING_RETRY:
            match = [request for request in requests if request.ring_cycle == ring_cycle - 1 and
                     request.tag == tag and request.address == address and request.status is None]
        else:
            match = [request for request in requests if request.ring_cycle < ring_cycle and request.tag == tag and
                     request.address == address and request.status is None]
        if not match:
            unmatched += 1
            continue
        match[0].status = status
        match[0].answer_cycle = clk_cycle
    return unmatched


class GroupTable:
    # Possible counts of each group entry from the ring writes
    # Word 0 holds the count and is staged until word 3 writes the entry.
    # Before the first write of an entry has answered, a packet may read the
    # entry's content from power-up, so it may have 16 replicas.
    def __init__(self):
        self.staged = {GROUP_SLOTS}
        self.counts = {}
        self.first_written = {}

    def write(self, request):
        taken = request.status in (RING_OK, RING_ERROR, None)
        certain = request.status == RING_OK
        if not taken:
            return
        entry = (request.address - GROUPS.start) >> 2
        word = request.address & 3
        if word == 0:
            count = min(GROUP_SLOTS, (request.data >> 32) & 0x1F)
            self.staged = {count} if certain else self.staged | {count}
        elif word == 3:
            self.counts.setdefault(entry, set()).update(self.staged)
            if certain and entry not in self.first_written:
                self.first_written[entry] = request.answer_cycle

    def replicas(self, entry, start_edge):
        # The response leaves before the clk count recorded with it ends
        written = self.first_written.get(entry)
        if written is None or start_edge is None or start_edge <= written + 1:
            return GROUP_SLOTS
        return max(self.counts[entry])


def ring_terms(requests, terms):
    # Count the accesses that the node may have taken
    groups = GroupTable()
    for request in requests:
        if request.status == RING_RETRY:
            continue
        write = request.kind == FLIT_WRITE
        address = request.address
        if address == AH_INVALIDATE and write:
            terms["Ia" if (request.data >> 32) & 1 else "I1"] += 1
        elif address in CONTEXTS:
            if not write:
                terms["Cr"] += 1
            elif address & 1:
                terms["Cw"] += 1
        elif address in PRODUCERS or address in CONSUMERS:
            if not write:
                terms["Xr"] += 1
            elif address in PRODUCERS:
                terms["Xp"] += 1
            else:
                terms["Xc"] += 1
        elif address in GROUPS:
            if not write:
                terms["Gr"] += 1
            else:
                groups.write(request)
                if address & 3 == 3:
                    terms["Gw"] += 1
    return groups


def read_record(path):
    # Count the enables and the traffic of one run
    # Line "c N" holds the values that clk edge N + 1 samples. The core is in
    # reset at the edges from 2 after the first edge that samples rst_n low to
    # 1 after the first edge that samples it high again, and every edge up to
    # 1 after the first release counts as in reset too.
    enabled = [0] * len(PORTS)
    in_reset = [0] * len(PORTS)
    unknown = []
    terms = new_terms()
    cycles = 0
    out_of_reset = 0
    last_cycle = None
    edge = None

    low_edge = None
    released = False
    previous_level = None
    reset_until = None
    packet = None
    packets = []
    requests = []
    responses = []
    arrived = {}
    ended = None

    def unreadable(number, line):
        return ValueError(f"{path.name} line {number} cannot be read: '{line.strip()[:80]}'")

    with open(path, errors="replace") as record:
        if record.readline().strip() != "record 1":
            raise ValueError(f"{path.name} does not start with its format line")
        for number, line in enumerate(record, start=2):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "c":
                if len(fields) != 7 or len(fields[3]) != len(PORTS):
                    raise unreadable(number, line)
                cycle = int(fields[1])
                if last_cycle is not None and cycle != last_cycle + 1:
                    raise ValueError(f"{path.name} line {number}: cycle {cycle} follows {last_cycle}")
                last_cycle = cycle
                edge = cycle + 1
                cycles += 1
                level = fields[2]

                # Follow the core reset pin
                if level != "1":
                    if previous_level == "1" or previous_level is None:
                        low_edge = edge
                        if released:
                            terms["Ra"] += 1
                        if packet is not None:
                            packets.append(packet)
                            packet = None
                    reset_until = None
                elif previous_level is not None and previous_level != "1":
                    reset_until = edge + 1
                    terms["Rc"] += 1
                    released = True
                previous_level = level
                resetting = not released or level != "1" and edge >= low_edge + 2 or \
                    reset_until is not None and edge <= reset_until

                # Count the enables
                for index, value in enumerate(fields[3]):
                    if resetting:
                        if value != "0":
                            in_reset[index] += 1
                    elif value == "1":
                        enabled[index] += 1
                    elif value != "0":
                        unknown.append((edge, PORTS[index], value))
                if not resetting:
                    out_of_reset += 1

                # Count the handshakes
                terms["W"] += fields[4] == "1"
                terms["F"] += fields[5] == "1"
                terms["D"] += fields[6] == "1"
            elif kind == "r":
                if len(fields) != 5 or edge is None:
                    raise unreadable(number, line)
                user, last, keep, data = fields[1], fields[2], int(fields[3], 16), int(fields[4], 16)
                if user[0] == "1":
                    if packet is not None:
                        packets.append(packet)
                    packet = Packet()
                if packet is None:
                    continue

                # Only the last beat's rx_tkeep counts, as every other beat is whole
                packet.beats.append(data)
                packet.bytes += bin(keep).count("1") if last == "1" else BEAT_BYTES
                if len(packet.beats) == 2:
                    packet.second_edge = edge
                if last == "1":
                    packets.append(packet)
                    packet = None
            elif kind == "d":
                if len(fields) != 3:
                    raise unreadable(number, line)
                offset = int(fields[1], 16)
                if offset == 0:
                    terms["S"] += 1
                elif offset >= GRH_BYTES:
                    beat = (offset - GRH_BYTES) // BEAT_BYTES
                    terms["Be" if beat % 2 == 0 else "Bo"] += 1
            elif kind in ("i", "o"):
                if len(fields) != 4:
                    raise unreadable(number, line)
                ring_cycle, clk_cycle, value = int(fields[1]), int(fields[2]), int(fields[3], 16)
                if kind == "i":
                    arrived[ring_cycle] = value
                    request = RingRequest(ring_cycle, value)
                    if request.hops == 0 and request.kind in (FLIT_READ, FLIT_WRITE):
                        requests.append(request)

                # Leave out responses of other nodes, which pass unchanged
                elif value >> 94 == FLIT_RESPONSE and arrived.get(ring_cycle - 1) != value:
                    responses.append((ring_cycle, clk_cycle, value))
            elif kind == "end":
                ended = int(fields[1])
            else:
                raise unreadable(number, line)

    if ended is None:
        raise ValueError(f"{path.name} has no end line, so the run stopped early")
    if packet is not None:
        packets.append(packet)
    unmatched = resolve_ring(requests, responses)
    if unmatched:
        raise ValueError(f"{path.name}: {unmatched} ring responses answer no request seen on ring_in")
    groups = ring_terms(requests, terms)
    packet_terms(packets, groups, terms)
    return {
        "enabled": dict(zip(PORTS, enabled)),
        "in_reset": dict(zip(PORTS, in_reset)),
        "unknown": unknown,
        "terms": terms,
        "cycles": cycles,
        "out_of_reset": out_of_reset,
        "released": released,
        "lost": sum(request.status is None for request in requests),
        "errors": sum(request.status == RING_ERROR for request in requests),
    }


def check_run(result):
    # Hold every port and pair to its bound and return the rows
    terms = result["terms"]
    rows = []
    for port in PORTS:
        rows.append((port, result["enabled"][port], bound(BOUNDS[port], terms), result["in_reset"][port]))
    for pair, members in PAIRS.items():
        count = sum(result["enabled"][member] for member in members)
        held = sum(result["in_reset"][member] for member in members)
        rows.append((pair, count, bound(BOUNDS[pair], terms), held))
    return rows


def simulate(template, file_list, plusargs, log_path, timeout):
    command = template.format(files=shlex.quote(str(file_list)), top=RECORDER_TOP,
                              plusargs=" ".join(shlex.quote(argument) for argument in plusargs))
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return None, command
    return status, command


def bench_verdict(log_path):
    verdict = None
    for line in open(log_path, errors="replace"):
        if line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.split()[-1]
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on a copy of the low-power RTL, count the "
                                                 "cycles in which each macro port is enabled, and hold each count "
                                                 "to the accesses that the run's traffic at the ports allows.")
    parser.add_argument("source", help="folder with a design.json, its RTL, testbench and macro models")
    parser.add_argument("--patch", help="patch applied to the copy with patch -p1 before the runs")
    parser.add_argument("--work", default="build/lp/checks/macro_enables", help="folder for the copy, records and logs")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {plusargs} in place of its arguments")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARG",
                        help="bench run to take, such as +test=workload, in place of all of them")
    args = parser.parse_args()
    start = time.time()

    # Copy the design and its bench
    source = Path(args.source).resolve()
    design_file = source / "design.json"
    if not design_file.is_file():
        fail(f"{design_file} not found")
    design = json.loads(design_file.read_text())
    bench = design.get("bench", {})
    if bench.get("top") != BENCH_TOP:
        fail(f"the bench top is {bench.get('top')}, the recorder instantiates {BENCH_TOP}")
    runs = args.run or bench.get("plusargs", [])
    if not runs:
        fail("design.json lists no bench runs")
    unknown_runs = [run for run in runs if run not in bench.get("plusargs", [])]
    if unknown_runs:
        fail(f"{unknown_runs[0]} is not a run of the bench")
    if not RECORDER.is_file():
        fail(f"{RECORDER} not found")
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    tree = work / "source"
    for name in ["design.json"] + design["files"] + bench["files"]:
        path = source / name
        if not path.is_file():
            fail(f"{path} not found")
        (tree / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, tree / name)
    shutil.copytree(source / "macros", tree / "macros")
    print(f"macro_enables: copy of {args.source} in {tree}")
    if args.patch:
        result = subprocess.run(["patch", "-p1", "-d", str(tree), "-i", str(Path(args.patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode != 0:
            fail(f"{args.patch} does not apply: {result.stderr.strip()}")
        print(f"macro_enables: copy patched with {args.patch}")
    models = sorted((tree / "macros").glob("*.v"))
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in models + [tree / name for name in design["files"]] +
                                   [tree / name for name in bench["files"]] + [RECORDER]) + "\n")

    # State the bounds
    print(f"macro_enables: {len(runs)} runs, {len(PORTS)} macro ports; a count is the clk edges that sample "
          f"the port's enable high with the core out of reset")
    print("macro_enables: traffic terms, counted at the ports")
    for name, meaning in TERMS:
        print(f"    {name:<3} {meaning}")
    print("macro_enables: bound of each port")
    for port, formula in BOUNDS.items():
        print(f"    {port:<27} {formula}")
    for note in NOTES:
        print(f"macro_enables: note: {note}")

    # Run the bench and check each run
    summaries = []
    failures = 0
    for run in runs:
        name = re.sub(r"[^A-Za-z0-9_]+", "_", run.lstrip("+"))
        record = work / f"{name}.record"
        log_path = work / f"{name}.log"
        print(f"macro_enables: {run}: simulating", flush=True)
        run_start = time.time()
        status, command = simulate(args.simulator, file_list, [run, f"+record={record}"], log_path, args.timeout)
        if status is None:
            fail(f"{run} timed out after {args.timeout} s, log in {log_path}")
        verdict = bench_verdict(log_path)
        if verdict is None or not record.is_file():
            print(f"macro_enables: {command}")
            fail(f"{run} did not reach the end of the bench (exit {status}), log in {log_path}")
        try:
            result = read_record(record)
        except ValueError as error:
            fail(f"{run}: {error}")
        if not result["released"]:
            fail(f"{run}: the core never left reset")

        rows = check_run(result)
        terms = result["terms"]
        print(f"macro_enables: {run}: {result['cycles']} clk cycles, {result['out_of_reset']} out of reset, "
              f"bench {verdict} ({time.time() - run_start:.1f} s)")
        print("    " + " ".join(f"{key}={terms[key]}" for key, _ in TERMS))
        if result["errors"] or result["lost"]:
            print(f"    ring requests answered ERROR {result['errors']}, without a response {result['lost']}; "
                  f"both are counted as taken")
        print(f"    {'port':<27} {'enabled':>8} {'bound':>8} {'in reset':>9}  result")
        over = []
        for port, count, limit, held in rows:
            outcome = "ok" if count <= limit else "OVER"
            if count > limit:
                over.append(port)
            print(f"    {port:<27} {count:>8} {limit:>8} {held:>9}  {outcome}")
        for edge, port, value in result["unknown"][:10]:
            print(f"macro_enables: {run}: {port} enable is '{value}' at clk edge {edge}, out of reset")
        outcome = "PASS"
        reasons = []
        if over:
            reasons.append(f"over bound: {' '.join(over)}")
        if result["unknown"]:
            reasons.append(f"{len(result['unknown'])} unknown enables out of reset")
        if verdict != "PASS":
            reasons.append("the bench failed its own checks")
        if reasons:
            outcome = "FAIL"
            failures += 1
        summary = f"{run:<20} {outcome}  {len(rows) - len(over)} of {len(rows)} within bound, " \
                  f"{result['cycles']} cycles" + (f"; {'; '.join(reasons)}" if reasons else "")
        summaries.append(summary)
        print(summary, flush=True)

    # Summarize
    print("macro_enables: summary")
    for summary in summaries:
        print(summary)
    elapsed = time.time() - start
    if failures:
        print(f"macro_enables: FAIL, {failures} of {len(runs)} runs enable a macro port beyond its bound "
              f"({elapsed:.0f} s)")
        return 1
    print(f"macro_enables: PASS, every macro port of {len(runs)} runs within its bound ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
