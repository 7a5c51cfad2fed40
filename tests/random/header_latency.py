#!/usr/bin/env python3
"""Header latency across template changes, held to max(A + 10, E + 1) alone"""
import argparse
import re
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

from random_jobs import ROOT, SLOTS, random_template, stop
from random_jobs import build as build_bench
from gen_cases import start  # noqa: E402
from tso_model import REG_TEMPLATE  # noqa: E402

BUILD = ROOT / "build" / "latency"
KNOWN = Path(__file__).resolve().parent / "known_strict_late_starts.txt"

# Fixed seeds, one bench run each, in four kinds by seed
SEEDS = [0x1A7E0000 + number for number in range(160)]
KINDS = ["far", "near", "far_writes", "near_writes"]
JOBS_PER_RUN = 150

# A slot that no job uses, rewritten under traffic in the writes runs
SPARE_SLOT = 15

LATE = re.compile(r"late start: job (\d+) packet (\d+) started at cycle (\d+), (\d+) past bound (\d+) "
                  r"\(A=(-?\d+), E=(-?\d+), S=(-?\d+), a=(-?\d+), a0=(-?\d+), Wr=(-?\d+), Wa=(-?\d+), T=(\d+)\)")
SUMMARY = re.compile(r"latency: (\d+) segment starts checked, (\d+) late")


def make_case(seed, kind, folder):
    """Write one run's cases and return the template slot and header length of every job."""
    case = start(f"latency_{kind}_{seed:08x}", seed)
    case.command("watchdog", 2000000)
    case.mode("latency_check", 2, 0)
    case.mode("latency_strict", 1)

    # Far runs answer reads late, so each payload arrives long after its descriptor. Near runs answer within four
    # cycles and space the descriptors, so that the output is often idle when a job on another template comes.
    if kind.startswith("near"):
        case.mode("cpl_latency", 1, 4)
        case.mode("desc_gap", 40)
    else:
        case.mode("cpl_latency", 60, 200)
    rng = case.rng
    hdr = {}
    for slot in range(SLOTS):
        tmpl = random_template(rng, slot)
        case.load_template(slot, tmpl)
        if tmpl.tunnel:
            case.set_counter(tmpl.flow, rng.randrange(2**16))
        hdr[slot] = tmpl.hdr_len
    case.enable()

    # Short jobs in random template order
    jobs = []
    for _ in range(JOBS_PER_RUN):
        slot = rng.randrange(SLOTS)
        if kind.startswith("near"):
            length = rng.randrange(1, 261)
            mss = rng.choice([64, 64, rng.randrange(64, 601)])
        else:
            length = rng.randrange(1, 700)
            mss = rng.choice([64, rng.randrange(64, 601)])
        case.submit(slot, length, mss)
        jobs.append((slot, hdr[slot]))

    # Rewrite a spare slot now and then while the jobs run
    if kind.endswith("writes"):
        packets = sum(len(result.packets) for result in case.jobs)
        mark = 0
        while True:
            mark += rng.randrange(20, 60)
            if mark >= packets - 10:
                break
            case.command("wait_packets", mark)
            case.write(REG_TEMPLATE + 128 * SPARE_SLOT + 4 * rng.randrange(30), rng.randrange(2**32))
    case.finish()
    case.write_files(folder, quiet=True)
    return case.name, jobs


def block_bound(arrived, end, previous, hdr_len, fetched, slack):
    """The block's own bound on a segment's first beat: max(A + 10, E + 1), and for a job that fetches its template
    also S + ceil(H / 32) + 10, with 2 cycles more near a template register access."""
    bound = max(arrived + 10, end + 1)
    if fetched and previous >= 0:
        bound = max(bound, previous + (hdr_len + 31) // 32 + 10)
    return bound + slack


def run_one(seed, kind):
    """Generate one run, simulate it and list its late starts."""
    folder = BUILD / "cases"
    name, jobs = make_case(seed, kind, folder)
    sim = subprocess.run([str(BUILD / "obj" / "random_sim"), f"+test={name}", f"+cases={folder}", "+period_ns=1.0"],
                         cwd=ROOT, capture_output=True, text=True, timeout=900)
    log = sim.stdout + sim.stderr
    (BUILD / f"{name}.log").write_text(log)
    summary = SUMMARY.search(log)
    passed = "BENCH PASS" in log and "BENCH FAIL" not in log and summary is not None
    late = []
    for match in LATE.finditer(log):
        (job, packet, cycle, past, bound, arrived, end, previous, accepted, accepted_before, write_start, write_end,
         slack) = map(int, match.groups())
        changed = packet == 0 and (job == 0 or jobs[job - 1][0] != jobs[job][0])
        # A template write refetches the template when it lands after the previous job was prepared
        written = packet == 0 and not changed and (write_end > accepted_before or write_start > write_end)
        late.append({"job": job, "packet": packet, "cycle": cycle, "past": past, "A": arrived, "E": end,
                     "S": previous, "a": accepted, "H": jobs[job][1], "changed": changed, "written": written,
                     "beyond": cycle - block_bound(arrived, end, previous, jobs[job][1], changed or written, slack)})
    for suffix in (".stim", ".expect"):
        (folder / f"{name}{suffix}").unlink()
    return {"seed": seed, "kind": kind, "name": name, "passed": passed, "jobs": len(jobs),
            "changes": 1 + sum(1 for number in range(1, len(jobs)) if jobs[number - 1][0] != jobs[number][0]),
            "starts": int(summary.group(1)) if summary else 0, "late": late}


def known_count():
    for line in KNOWN.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            return int(line)
    stop(f"latency: no count in {KNOWN}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", type=int, default=len(SEEDS), help="take the first RUNS seeds")
    parser.add_argument("--first", type=int, default=0, help="start at seed 0x1A7E0000 + FIRST, for a run by hand")
    parser.add_argument("--known", type=int, help="the late starts expected, in place of the listed count")
    parser.add_argument("--no-build", action="store_true", help="reuse the bench built last")
    parser.add_argument("--jobs", type=int, default=3, help="runs simulated at once")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "cases").mkdir(exist_ok=True)
    if not args.no_build:
        build_bench(None, BUILD, args.jobs)
    known = known_count() if args.known is None else args.known
    seeds = [SEEDS[0] + args.first + number for number in range(args.runs)]
    kinds = [KINDS[(args.first + number) % len(KINDS)] for number in range(args.runs)]
    print(f"latency: {len(seeds)} runs of {JOBS_PER_RUN} jobs, {args.jobs} at once, {known} late starts listed",
          flush=True)

    # Simulate the runs
    began = time.time()
    results = []
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for number, result in enumerate(pool.map(run_one, seeds, kinds), 1):
            results.append(result)
            state = "PASS" if result["passed"] else "FAIL"
            print(f"latency: run {number}/{len(seeds)} {result['name']}: bench {state}, {result['jobs']} jobs, "
                  f"{result['starts']} segment starts, {len(result['late'])} late ({time.time() - began:.0f} s)",
                  flush=True)

    # Sort the late starts
    late = [entry for result in results for entry in result["late"]]
    jobs = sum(result["jobs"] for result in results)
    changes = sum(result["changes"] for result in results)
    starts = sum(result["starts"] for result in results)
    print(f"latency: {len(late)} late starts over {jobs} jobs ({changes} on a new template, the first job included) "
          f"and {starts} segment starts, {sum(entry['past'] for entry in late)} cycles late in all")
    for kind in KINDS:
        count = sum(len(result["late"]) for result in results if result["kind"] == kind)
        kind_jobs = sum(result["jobs"] for result in results if result["kind"] == kind)
        print(f"latency:   {kind} runs: {count} late over {kind_jobs} jobs")
    groups = Counter("first packet after a template change" if entry["changed"]
                     else "first packet after a template write" if entry["written"]
                     else "first packet on the same template" if entry["packet"] == 0
                     else "later segment of a job" for entry in late)
    for group, count in sorted(groups.items()):
        print(f"latency:   {group}: {count}")
    lateness = Counter(entry["past"] for entry in late)
    if late:
        print("latency:   cycles late: " + ", ".join(f"{past} in {count}" for past, count in sorted(lateness.items())))
    print(f"latency:   late starts per job {len(late) / max(jobs, 1):.3f}, "
          f"per job after a template change {groups['first packet after a template change'] / max(changes, 1):.3f}")
    beyond = [entry for entry in late if entry["beyond"] > 0]
    print(f"latency:   {len(beyond)} late starts beyond the block's own bound (S + ceil(H / 32) + 10 also for a job "
          f"that fetches its template, 2 more near template accesses), "
          + ", ".join(f"{sum(1 for entry in beyond if entry['beyond'] == past)} by {past} cycles"
                      for past in sorted({entry['beyond'] for entry in beyond})))

    # Judge the count, which must match the listed one exactly
    failed = [result["name"] for result in results if not result["passed"]]
    if failed:
        print(f"FAIL latency: bench failed in {len(failed)} runs: {' '.join(failed)}")
        return 2
    if len(late) != known:
        print(f"FAIL latency: {len(late)} late starts, where {known} are listed")
        return 1
    print(f"PASS latency: {len(late)} late starts, as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
