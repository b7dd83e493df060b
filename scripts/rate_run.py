#!/usr/bin/env python3
"""Long image runs at the full rate, judged on the rates, drops, queues and latency they show."""

import argparse
import os
import re
import subprocess
import sys
import time

BX_NS = 25.0


def run_case(args, name):
    source = os.path.join(args.cases, name + ".case")
    directory = os.path.join(args.out, "cases", name)
    log = os.path.join(args.out, "logs", name + ".log")
    os.makedirs(directory, exist_ok=True)
    os.makedirs(os.path.dirname(log), exist_ok=True)
    failures = []

    # Write the stimulus and the expected outputs with the model
    print(f"rate_run: {name}: generating the case with the model", flush=True)
    if not os.path.isfile(source):
        return None, [f"{source} does not exist"]
    generated = subprocess.run([args.casegen, "--config", args.config, "--case", source, "--out", directory],
                               capture_output=True, text=True)
    with open(os.path.join(args.out, "logs", name + ".casegen.log"), "w") as casegen_log:
        casegen_log.write(generated.stdout + generated.stderr)
    if generated.returncode != 0:
        return None, [f"the model fails its own expectations on {name}"]

    # Run the image testbench on it
    print(f"rate_run: {name}: simulating, log {log}", flush=True)
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run([args.bin, f"+case_dir={directory}", "+finish_on_failure"], stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return None, [f"time-out after {args.timeout} s"]
    wall = time.time() - start
    with open(log) as output:
        text = output.read()
    results = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not results:
        return None, [f"no result line (exit {status})"]
    passed, failed = (int(value) for value in results[-1])
    print(f"rate_run: {name}: {passed} passed, {failed} failed, exit {status}, {wall:.0f} s wall", flush=True)
    if status != 0 or failed != 0:
        failures.append(f"the testbench reports {failed} failed checks, exit {status}")
        failures += [line for line in text.splitlines() if line.startswith("FAIL")][:5]

    # Take the probe and summary figures
    def probe(pattern):
        match = re.search(r"^rate_probe: " + pattern, text, re.M)
        if not match:
            raise ValueError(f"no probe line matching '{pattern}'")
        return match.groups()

    figures = {"wall_s": wall}
    try:
        with open(source) as case_file:
            lengths = re.findall(r"^bx (\d+)", case_file.read(), re.M)
        if len(lengths) != 1:
            raise ValueError(f"{len(lengths)} bx lines in {source}")
        figures["case_bx"] = int(lengths[0])
        with open(os.path.join(directory, "counters.txt")) as counters:
            sent = re.findall(r"^SP_WORDS\[\d\] (\d+)(?: range \d+ \d+)?$", counters.read(), re.M)
        if len(sent) != 4:
            raise ValueError(f"{len(sent)} SP_WORDS lines in the model's counters")
        figures["sp_sent"] = sum(int(value) for value in sent)
        figures["start_us"], figures["last_sp_us"], figures["last_word_us"] = (float(v) for v in probe(
            r"start_us ([\d.]+) last_sp_us ([\d.]+) last_word_us ([\d.]+)"))
        figures["sp_words"], figures["ee_words"], figures["events"] = (int(v) for v in probe(
            r"sp_words (\d+) ee_words (\d+) events (\d+)"))
        figures["headers"], figures["clusters"] = (int(v) for v in probe(r"headers (\d+) clusters (\d+)"))
        figures["live_losses"] = int(probe(r"live_losses (\d+)")[0])
        figures["core_cycles"] = int(probe(r"core_cycles (\d+)")[0])
        slots = re.findall(r"^rate_probe: slot (\d+) busy_cycles (\d+) queue_max (\d+)", text, re.M)
        if len(slots) != 8:
            raise ValueError(f"{len(slots)} slot lines instead of 8")
        figures["busy"] = [int(busy) / figures["core_cycles"] for _, busy, _ in slots]
        figures["queue_max"] = [int(depth) for _, _, depth in slots]
        links = re.findall(r"^tb:   ([01])\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)$",
                           text, re.M)
        if len(links) != 2:
            raise ValueError(f"{len(links)} link summary lines instead of 2")
        figures["latency_max_ns"] = [float(link[8]) for link in links]
        figures["latency_mean_ns"] = [float(link[9]) for link in links]
        figures["events_bad"] = sum(int(link[3]) for link in links)
        figures["events_missing"] = sum(int(link[4]) for link in links)
    except (ValueError, OSError) as error:
        return None, failures + [f"log not parsed: {error}"]
    return figures, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bin", required=True)
    parser.add_argument("--casegen", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", default="tests/cases/release")
    parser.add_argument("--config", default="model/config/generated_events.cfg")
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--sp-rate", type=float, default=159.5, help="generated SP rate in M/s")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--word-capacity", type=float, default=210.0, help="output capacity in M words/s")
    parser.add_argument("--latency-limit", type=float, default=8000.0, help="ns")
    parser.add_argument("--full-length", type=int, default=98448,
                        help="BX from which a case is judged against the generated SP rate")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    for path in (args.bin, args.casegen):
        if not os.access(path, os.X_OK):
            print(f"rate_run: {path} is missing")
            print("0 passed, 1 failed")
            return 1

    passed = 0
    failed = 0
    rows = []
    for name in args.names:
        figures, failures = run_case(args, name)
        if figures is not None:
            window_sp = (figures["last_sp_us"] - figures["start_us"]) * 1e-6
            window_word = (figures["last_word_us"] - figures["start_us"]) * 1e-6
            sp_rate = figures["sp_words"] / window_sp / 1e6
            word_rate = (figures["headers"] + figures["clusters"]) / window_word / 1e6

            # Judge the figures against the generated rate and the stated limits
            # Every case must read the SPs that the model's links sent. A case
            # shorter than the full length is not judged against the generated
            # rate, because its window carries its own share of the busy events.
            sent_rate = figures["sp_sent"] / window_sp / 1e6
            if abs(figures["sp_words"] - figures["sp_sent"]) > args.tolerance * figures["sp_sent"]:
                failures.append(f"{figures['sp_words']} SPs read, the model's links sent {figures['sp_sent']}")
            full_length = figures["case_bx"] >= args.full_length
            if full_length and abs(sp_rate - args.sp_rate) > args.tolerance * args.sp_rate:
                failures.append(f"SP rate {sp_rate:.2f} M/s, generated {args.sp_rate} M/s")
            if word_rate > args.word_capacity:
                failures.append(f"output words {word_rate:.2f} M/s above {args.word_capacity} M/s")
            if figures["live_losses"] != 0:
                failures.append(f"{figures['live_losses']} live links dropped")
            if max(figures["latency_max_ns"]) > args.latency_limit:
                failures.append(f"latency {max(figures['latency_max_ns']):.1f} ns above {args.latency_limit} ns")
            print(f"rate_run: {name}: window {window_sp * 1e6:.1f} us from {figures['start_us']:.3f} us, "
                  f"{figures['sp_words']} SPs, {figures['events']} events", flush=True)
            print(f"rate_run: {name}: SP rate in {sp_rate:.2f} M/s, sent {sent_rate:.2f} M/s in the window "
                  f"({figures['sp_sent']} SPs), generated {args.sp_rate}"
                  + ("" if full_length else f", not judged below {args.full_length} BX"), flush=True)
            print(f"rate_run: {name}: headers and clusters out {word_rate:.2f} M words/s of {args.word_capacity}, "
                  f"{figures['headers']} headers, {figures['clusters']} clusters", flush=True)
            print(f"rate_run: {name}: live links dropped {figures['live_losses']}, slot busy "
                  f"{100 * min(figures['busy']):.1f} to {100 * max(figures['busy']):.1f}%, slot queue max "
                  f"{' '.join(str(depth) for depth in figures['queue_max'])}", flush=True)
            print(f"rate_run: {name}: latency max {figures['latency_max_ns'][0]:.1f}, {figures['latency_max_ns'][1]:.1f} ns, "
                  f"mean {figures['latency_mean_ns'][0]:.1f}, {figures['latency_mean_ns'][1]:.1f} ns, "
                  f"events bad {figures['events_bad']}, missing {figures['events_missing']}", flush=True)
            rows.append((name, sp_rate, word_rate, figures))
        for failure in failures:
            print(f"rate_run: {name}: FAIL {failure}")
        if failures:
            failed += 1
        else:
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
