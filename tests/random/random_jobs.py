#!/usr/bin/env python3
"""Random mixed-template jobs at full rate"""
import argparse
import copy
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import numpy  # noqa: E402
import tso_model  # noqa: E402
from gen_cases import (  # noqa: E402
    RECORD_ROUTE, ROUTER_ALERT, SACK_BLOCKS, TCP_ALL_PATCHED, TCP_LONGEST, TCP_TIMESTAMP, geneve_template,
    ipip_template, plain_template, start, vxlan_template,
)

BUILD = ROOT / "build" / "random"
KNOWN = Path(__file__).resolve().parent / "known_late_starts.txt"
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
HEADER = "rtl/tso_header_builder.sv"
HEADER_PORT = re.compile(r"^\s*input\s+logic\s+read_adv,", re.M)

# Fixed seeds, one bench run each
SEEDS = [0x5EED2000 + number for number in range(100)]
JOBS_PER_RUN = 180
SLOTS = 6

# Bench table sizes, with room to spare
MAX_PACKETS = 3800
MAX_BEATS = 7600

LATE = re.compile(r"late start: job (\d+) packet (\d+) started at cycle (\d+), (\d+) past bound")
SUMMARY = re.compile(r"latency: (\d+) segment starts checked, (\d+) late")
STALL_SUMMARY = re.compile(r"stall throughput random stalls: (\d+) idle cycles .*, (\d+) late segment starts")


def stop(message):
    """Stop on anything but a late start, with a status of its own, so that a refusal for late starts is told apart."""
    print(f"FAIL {message}", flush=True)
    sys.exit(2)


def host_bytes(address, length, seed):
    """The model's host memory, computed for a whole read at once."""
    mask = 0xFFFFFFFF
    at = numpy.arange(address, address + length, dtype=numpy.uint64)
    x = (at & mask) ^ (((at >> 32) * 0x9E3779B9) & mask) ^ seed
    x ^= x >> 16
    x = (x * 0x7FEB352D) & mask
    x ^= x >> 15
    x = (x * 0x846CA68B) & mask
    x ^= x >> 16
    return (x & 0xFF).astype(numpy.uint8).tobytes()


# Give the model this host memory in place of its own, byte by byte, which takes most of the generation time
# The bench computes every byte itself, so a difference fails the run.
tso_model.host_bytes = host_bytes


def random_template(rng, slot):
    """A template of any kind, with its header between 54 and 120 bytes."""
    while True:
        kind = rng.choice(["plain", "plain", "ipip", "vxlan", "vxlan", "geneve"])
        mtu = rng.choice([576, 1500, 1500, 9216, rng.randrange(576, 9217)])
        flow = rng.randrange(1024)
        try:
            if kind == "plain":
                options = rng.choice([b"", b"", TCP_TIMESTAMP, TCP_LONGEST, SACK_BLOCKS])
                flags = rng.choice([0x18, TCP_ALL_PATCHED, rng.randrange(256)])
                return plain_template(slot, options, flags=flags, stretch=rng.randrange(16))
            if kind == "ipip":
                options = rng.choice([b"", b"", ROUTER_ALERT, RECORD_ROUTE])
                return ipip_template(slot, mtu, flow, stretch=rng.randrange(16), outer_options=options)
            if kind == "vxlan":
                return vxlan_template(slot, mtu, flow, outer_options=rng.choice([b"", b"", ROUTER_ALERT]),
                                      tcp_options=rng.choice([b"", b"", TCP_TIMESTAMP]),
                                      flags=rng.randrange(256), stretch=rng.randrange(4),
                                      tcp_reserved=rng.randrange(16))
            return geneve_template(slot, mtu, flow)
        except AssertionError:
            continue


def random_job(rng, short):
    length = rng.choice([rng.randrange(1, 65), rng.randrange(1, 65), rng.randrange(65, 400),
                         rng.randrange(400, 3000), rng.randrange(3000, 12000)])
    mss = rng.choice([64, 64, rng.randrange(64, 256), 536, 1448, 1460, rng.randrange(64, 9001), 16256])
    if short:
        length = rng.randrange(1, 200)
    return length, mss


def make_case(seed, folder, stalls=False):
    """Write one run's cases and return the header length of every job."""
    case = start(f"random_{seed:08x}", seed)
    case.command("watchdog", 2000000)
    case.mode("latency_check", 2, 0)

    # Stall the MAC and delay reads and completions, which leaves the latency bound unchecked
    # Long stalls of up to 200 cycles come now and then beside the short random ones.
    if stalls:
        case.mode("mac_ready", 70)
        case.mode("mac_stall", 2, 200)
        case.mode("rd_ready", 70)
        case.mode("cpl_gap", 20)
        case.mode("cpl_latency", 6, 30)
        case.mode("latency_check", 0, 0)
    rng = case.rng
    hdr = {}
    for slot in range(SLOTS):
        tmpl = random_template(rng, slot)
        case.load_template(slot, tmpl)
        if tmpl.tunnel:
            case.set_counter(tmpl.flow, rng.randrange(2**16))
        hdr[slot] = tmpl.hdr_len
    case.enable()

    # Count idle output cycles under the stalls, against the latency bounds
    if stalls:
        case.command("figure", 3, "random stalls")

    # Change template often, and keep one for a few jobs now and then
    slot = 0
    packets = 0
    beats = 0
    lengths = []
    while len(case.jobs) < JOBS_PER_RUN:
        if rng.random() < 0.6:
            slot = rng.randrange(SLOTS)
        # Keep four packets and eight beats for every job still to come
        left = JOBS_PER_RUN - len(case.jobs)
        length, mss = random_job(rng, packets + 4 * left > MAX_PACKETS // 2 or beats + 8 * left > MAX_BEATS // 2)

        # Drop a job that would overflow the bench's tables, with the model's counters as they were
        saved = copy.deepcopy((case.model.counters, case.model.counts, case.model.in_use))
        index = case.job(slot, length, mss)
        result = case.jobs[index]
        job_beats = sum(len(packet.beats()) for packet in result.packets)
        if packets + len(result.packets) > MAX_PACKETS or beats + job_beats > MAX_BEATS:
            case.jobs.pop()
            case.model.counters, case.model.counts, case.model.in_use = saved
            continue
        packets += len(result.packets)
        beats += job_beats
        case.push(index)
        lengths.append(hdr[slot])
    if stalls:
        case.command("wait_idle")
        case.command("figure", 0)
    case.finish()
    case.write_files(folder, quiet=True)
    return case.name, lengths


# Give an older header builder the stage advances of the current pipeline
# Its flags of the read, rotation and merge stages then move each with its own stage, as the current builder's do.
FLAG_BLOCK = re.compile(r"^( *)end else if \(beat_adv\) begin\n((?:\1  \w+_in_(?:read|rotate|merge)\[c\] +<= [^\n]*;\n)+)\1end$", re.M)
FLAG_LINE = re.compile(r"^ *(\w+_in_(read|rotate|merge)\[c\]) +<= ([^\n]*);$", re.M)
OLD_PORT = "  input  logic         beat_adv,\n"
NEW_PORTS = OLD_PORT + "  input  logic         read_adv,\n  input  logic         rotate_adv,\n  input  logic         merge_adv,\n"


def stage_advances(text, revision):
    """Return the builder with the stage advances, or stop if it does not take them."""
    if HEADER_PORT.search(text):
        return text
    block = FLAG_BLOCK.search(text)
    if text.count(OLD_PORT) != 1 or block is None:
        stop(f"random: the stage advances do not apply to the header builder of {revision}")
    indent = block.group(1)
    lines = [f"{indent}end else begin"]
    for stage in ("read", "rotate", "merge"):
        lines.append(f"{indent}  if ({stage}_adv) begin")
        for name, flag_stage, value in FLAG_LINE.findall(block.group(2)):
            if flag_stage == stage:
                lines.append(f"{indent}    {name} <= {value};")
        lines.append(f"{indent}  end")
    lines.append(f"{indent}end")
    text = text[:block.start()] + "\n".join(lines) + text[block.end():]
    text = text.replace(OLD_PORT, NEW_PORTS)
    text = text.replace("(last_in_read[c] & beat_adv)", "(last_in_read[c] & rotate_adv)")
    text = text.replace("assert (!(early[c] && beat_adv && !go_here));", "assert (!(early[c] && read_adv && !go_here));")
    print(f"random: stage advances applied to the header builder of {revision}", flush=True)
    return text


# Give an older header builder the ports of the descriptor taken in the cycle before, which it leaves unused
# It then fetches each template from the queue's ports as it did. It also gets the ports of the queue's template
# compares, and leaves its last template to the queue undriven.
JOB_NEXT_PORT = "  output logic         job_next,\n"
ARRIVE_PORTS = "  input  logic         arrive_valid,\n  input  logic [3:0]   arrive_template,\n"
ARRIVE_TEMPLATE_PORT = "  input  logic [3:0]   arrive_template,\n"
COMPARE_PORTS = ("  output logic [3:0]   prep_last_template,\n  input  logic         job_same,\n"
                 "  input  logic         job_next_same,\n  input  logic         arrive_same,\n")


def arrive_ports(text, revision):
    """Return the builder with the arrival and compare ports, or stop if they do not apply."""
    if "prep_last_template" in text:
        return text
    if "arrive_valid" not in text:
        if text.count(JOB_NEXT_PORT) != 1:
            stop(f"random: the arrival ports do not apply to the header builder of {revision}")
        text = text.replace(JOB_NEXT_PORT, JOB_NEXT_PORT + ARRIVE_PORTS)
        print(f"random: unused arrival ports added to the header builder of {revision}", flush=True)
    if text.count(ARRIVE_TEMPLATE_PORT) != 1:
        stop(f"random: the compare ports do not apply to the header builder of {revision}")
    print(f"random: unused compare ports added to the header builder of {revision}", flush=True)
    return text.replace(ARRIVE_TEMPLATE_PORT, ARRIVE_TEMPLATE_PORT + COMPARE_PORTS)


def build(header_from, folder=BUILD, threads=2):
    """Build the bench with Verilator, with the header builder of another revision if asked."""
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    if header_from:
        shown = subprocess.run(["git", "show", f"{header_from}:{HEADER}"], cwd=ROOT, capture_output=True, text=True)
        if shown.returncode != 0:
            stop(f"random: no {HEADER} at {header_from}: {shown.stderr.strip()}")
        copy = folder / "src" / Path(HEADER).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(arrive_ports(stage_advances(shown.stdout, header_from), header_from))
        sources = [copy if path == ROOT / HEADER else path for path in sources]
        print(f"random: header builder taken from {header_from}", flush=True)
    models = sorted((ROOT / "sim" / "models").glob("*.v")) + [KIT_CELLS]
    bench = [ROOT / name for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", design["bench"]["top"], "-Mdir", str(folder / "obj"), "-o", "random_sim",
               *map(str, sources), *map(str, models), *map(str, bench)]
    print("random: building the bench", flush=True)
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        stop(f"random: build failed, see {folder / 'build.log'}")


def run_one(seed, stalls=False):
    """Generate one run, simulate it and count its late starts."""
    folder = BUILD / "cases"
    name, lengths = make_case(seed, folder, stalls)
    period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    sim = subprocess.run([str(BUILD / "obj" / "random_sim"), f"+test={name}", f"+cases={folder}",
                          f"+period_ns={period}"], cwd=ROOT, capture_output=True, text=True, timeout=900)
    log = sim.stdout + sim.stderr
    (BUILD / f"{name}.log").write_text(log)
    summary = SUMMARY.search(log)
    passed = "BENCH PASS" in log and "BENCH FAIL" not in log and summary is not None
    late = [(int(job), int(packet), lengths[int(job)], int(past)) for job, packet, _, past in LATE.findall(log)]
    stall = STALL_SUMMARY.search(log)
    if stalls and stall is None:
        passed = False
    for suffix in (".stim", ".expect"):
        (folder / f"{name}{suffix}").unlink()
    return {"seed": seed, "name": name, "passed": passed, "jobs": len(lengths),
            "starts": int(summary.group(1)) if summary else 0, "late": late,
            "idle": int(stall.group(1)) if stall else None, "stall_late": int(stall.group(2)) if stall else None}


def known_count():
    for line in KNOWN.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            return int(line)
    stop(f"random: no count in {KNOWN}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=len(SEEDS), help="take the first RUNS seeds")
    parser.add_argument("--first", type=int, default=0,
                        help="start at seed 0x5EED2000 + FIRST, past the fixed seeds for a run by hand")
    parser.add_argument("--header-from", help="a git revision whose header builder is simulated")
    parser.add_argument("--no-build", action="store_true", help="reuse the bench built last")
    parser.add_argument("--jobs", type=int, default=2, help="runs simulated at once")
    parser.add_argument("--stalls", action="store_true",
                        help="stall the MAC and the DMA engine at random, and fail on an idle output cycle with a "
                             "summed segment waiting")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "cases").mkdir(exist_ok=True)
    if not args.no_build:
        build(args.header_from)
    allowed = known_count()
    seeds = [SEEDS[0] + args.first + number for number in range(args.runs)]
    print(f"random: {len(seeds)} runs of {JOBS_PER_RUN} jobs, {args.jobs} at once, "
          f"{allowed} late starts known", flush=True)

    began = time.time()
    results = []
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for number, result in enumerate(pool.map(run_one, seeds, [args.stalls] * len(seeds)), 1):
            results.append(result)
            state = "PASS" if result["passed"] else "FAIL"
            idle = "" if result["idle"] is None else (f", {result['idle']} idle cycles and {result['stall_late']} "
                                                      f"late starts under stalls")
            print(f"random: run {number}/{len(seeds)} {result['name']}: bench {state}, {result['jobs']} jobs, "
                  f"{result['starts']} segment starts, {len(result['late'])} late{idle} "
                  f"({time.time() - began:.0f} s)", flush=True)
            for job, packet, hdr_len, past in result["late"]:
                print(f"random:   job {job} packet {packet} on a {hdr_len}-byte header, {past} cycles late", flush=True)

    late = [entry for result in results for entry in result["late"]]
    jobs = sum(result["jobs"] for result in results)
    starts = sum(result["starts"] for result in results)
    long_headers = sum(1 for entry in late if entry[2] > 96)
    failed = [result["name"] for result in results if not result["passed"]]
    print(f"random: {len(late)} late starts over {jobs} jobs and {starts} segment starts "
          f"({len(late) - long_headers} on headers of up to 96 bytes, {long_headers} on longer ones)")
    if args.stalls:
        idle = sum(result["idle"] or 0 for result in results)
        stall_late = sum(result["stall_late"] or 0 for result in results)
        idle_runs = sum(1 for result in results if result["idle"])
        print(f"random: {idle} idle cycles with mac_tready high and a summed segment waiting, in {idle_runs} runs, "
              f"and {stall_late} late segment starts under stalls")
    status = 0
    if len(late) > allowed:
        print(f"FAIL random: {len(late)} late starts, more than the {allowed} known")
        status = 1
    if failed:
        print(f"FAIL random: bench failed in {len(failed)} runs: {' '.join(failed)}")
        status = 2
    elif len(late) < allowed:
        print(f"random: {len(late)} late starts, fewer than the {allowed} known; lower the count in {KNOWN.name}")
    if status == 0:
        print(f"PASS random: {len(late)} late starts, {allowed} known")
    return status


if __name__ == "__main__":
    sys.exit(main())
