import argparse
import os
import re
import string
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MODELS = os.path.join(os.path.dirname(HERE), "gate_proof")
CHECKS = ["idle_after_read", "load_after_read", "load_only_after_read", "idle_before_load", "load_value",
          "answer_after_load", "rdata_zero_without_answer", "write_sequence", "write_address", "write_word",
          "write_only_at_block_end", "no_read_during_words", "write_stops_at_reset", "no_write_after_reset",
          "blocks_count", "blocks_restart", "read_address", "read_grant_cycle", "read_answer_cycle",
          "read_wait_limit", "read_answer_word", "write_request_refused", "answer_only_when_asked"]
COVERS = ["answer_given", "write_after_gap", "answer_after_wait", "words_after_read"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder holding rtl/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", required=True, help="the kit's Verilog model of the memory")
    parser.add_argument("--cycles", type=int, required=True, help="induction length or cover bound in clk_core cycles")
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("--expect-fail", metavar="CHECK[,CHECK]", help="the checks that must all fail")
    parser.add_argument("--cover", action="store_true", help="reach every cover point instead of proving")
    arguments = parser.parse_args()

    expected = arguments.expect_fail.split(",") if arguments.expect_fail else []
    if expected and arguments.cover:
        fail("a cover run has no check to fail")
    for check in expected:
        if check not in CHECKS:
            fail(f"no check named {check}")
    for path in (arguments.macro, os.path.join(arguments.source, "rtl", "tsc_stats_1k.v")):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # JOB
    # Each cycle is two solver steps.
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    steps = 2 * arguments.cycles
    values = {"mode": "cover" if arguments.cover else "prove", "steps": steps, "timeout": arguments.timeout,
              "source": os.path.abspath(arguments.source), "models": MODELS, "macro": os.path.abspath(arguments.macro),
              "here": HERE}
    with open(os.path.join(HERE, "stat_read.sby")) as template:
        job = string.Template(template.read()).substitute(values)
    with open(os.path.join(out, "stat_read.sby"), "w") as sby:
        sby.write(job)

    # RUN
    # A proof runs its base case and induction step side by side.
    start = time.time()
    with open(os.path.join(out, "sby.log"), "w") as output:
        try:
            code = subprocess.run(["sby", "-f", "-j", "2", "stat_read.sby"], cwd=out,
                                  stdout=output, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            fail("sby is not installed")
    seconds = round(time.time() - start)

    # VERDICT
    # The last DONE line of the job's own log gives the status. A pass must
    # show the induction that makes it one, and a failure must come from the
    # base case, which only a real trace can fail.
    status = "ERROR"
    failed = []
    reached = []
    log = os.path.join(out, "stat_read", "logfile.txt")
    if os.path.exists(log):
        with open(log) as source:
            text = source.read()
        done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
        if done:
            status = done[-1]
        failed = sorted(set(re.findall(r"basecase: .*Assert failed in stat_read_check: (?:\w+\.)*(\w+)", text)))
        unknown = sorted(set(failed) - set(CHECKS))
        if unknown:
            fail(f"unlisted check {' '.join(unknown)} in {log}")
        reached = sorted(set(re.findall(r"Reached cover statement .* at stat_read_check: (?:\w+\.)*(\w+)", text)))
        shown = sorted(reached) == sorted(COVERS) if arguments.cover else "successful proof by k-induction" in text
        if status == "PASS" and (not shown or code != 0):
            status = "UNPARSED"
        if status == "FAIL" and not failed:
            status = "UNPARSED"

    line = f"cycles={arguments.cycles} steps={steps} result={status} seconds={seconds}"
    if failed:
        line += f" failing={','.join(failed)}"
    if arguments.cover:
        line += f" reached={','.join(reached) or 'none'}"
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write(line + "\n")
    print(line)

    if expected:
        missed = [check for check in expected if check not in failed]
        if status != "FAIL" or missed:
            fail(f"expected {' '.join(missed or expected)} to fail, see {log}")
        print(f"PASS the proof fails on {' '.join(expected)}")
    elif arguments.cover:
        if status != "PASS":
            fail(f"cover run ended {status}, see {log}")
        print("PASS every cover point was reached")
    else:
        if status != "PASS":
            fail(f"proof ended {status}, see {log}")
        print("PASS the statistics unit's checks hold by induction")


if __name__ == "__main__":
    main()
