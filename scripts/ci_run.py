#!/usr/bin/env python3
"""Run the CI steps side by side"""

import argparse
import os
import subprocess
import sys
import threading
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--logs", required=True, help="folder for one log per step")
    parser.add_argument("--after", default="", help="space-separated STEP:EARLIER pairs")
    parser.add_argument("steps", nargs="+")
    args = parser.parse_args()

    # Read the order constraints, refusing one that names an unknown step
    earlier = {step: set() for step in args.steps}
    for pair in args.after.split():
        step, _, before = pair.partition(":")
        if step not in earlier or before not in earlier:
            sys.exit("ci_run: order %s names a step that is not run" % pair)
        earlier[step].add(before)

    os.makedirs(args.logs, exist_ok=True)
    lock = threading.Condition()
    done = {}
    running = set()
    started_at = time.time()

    def run(step):
        log = os.path.join(args.logs, step + ".log")
        began = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(["make", "--no-print-directory", step], stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - began
        with lock:
            passed = result.returncode == 0
            done[step] = passed
            running.discard(step)
            print("ci: step %s %s in %.0f s (%.0f s into the run)" % (step, "passed" if passed else "FAILED",
                                                                     seconds, time.time() - started_at), flush=True)
            if not passed:
                with open(log) as handle:
                    tail = handle.read().rstrip().split("\n")[-25:]
                print("\n".join("  | " + line for line in tail), flush=True)
            lock.notify_all()

    # Start each step once the steps it follows are done, at most jobs at a time
    waiting = list(args.steps)
    threads = []
    with lock:
        while waiting:
            ready = [step for step in waiting if earlier[step] <= set(done)]
            if ready and len(running) < args.jobs:
                step = ready[0]
                waiting.remove(step)
                running.add(step)
                print("ci: step %s started" % step, flush=True)
                thread = threading.Thread(target=run, args=(step,))
                thread.start()
                threads.append(thread)
            else:
                lock.wait()
    for thread in threads:
        thread.join()

    passed = sum(1 for step in args.steps if done.get(step))
    failed = len(args.steps) - passed
    for step in args.steps:
        if not done.get(step):
            print("ci: step %s FAILED, log %s" % (step, os.path.join(args.logs, step + ".log")))
    print("ci: %d steps passed, %d failed in %.0f s" % (passed, failed, time.time() - started_at))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
