import argparse
import os
import re
import signal
import subprocess
import sys

# A run passes only with the bench's own pass, a zero exit status and no line
# of the log that names the assertion. A run that cannot start, times out or
# prints no bench verdict fails.
parser = argparse.ArgumentParser()
parser.add_argument("--assertion", required=True)
parser.add_argument("--source", required=True, help="RTL that must hold the assertion")
parser.add_argument("--log", required=True)
parser.add_argument("--timeout", type=float, default=300)
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command

results = []


def item(name, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


def finish():
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


# the assertion stands in the RTL that is run
try:
    text = open(args.source).read()
except OSError as error:
    item("source", False, f"cannot read {args.source}: {error.strerror}")
    finish()
label = re.compile(rf"(^|\n)\s*{re.escape(args.assertion)}\s*:\s*assert\s+property")
if not label.search(text):
    item("source", False, f"{args.source} has no assertion {args.assertion}")
    finish()
item("source", True, f"{args.source} holds {args.assertion}")

# run
if not command:
    item("run", False, "no simulator command given")
    finish()
try:
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            item("run", False, f"timed out after {args.timeout:.0f} s, see {args.log}")
            finish()
except OSError as error:
    item("run", False, f"cannot start {command[0]}: {error.strerror}")
    finish()

lines = open(args.log, errors="replace").read().splitlines()
verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)\b", line)]
if not verdicts:
    item("run", False, f"exit {status} with no bench verdict, see {args.log}")
    finish()
item("run", True, f"{' '.join(command)}, log {args.log}")

# bench, exit status and assertion
failed = [line for line in verdicts if line.startswith("BENCH FAIL")]
item("bench", not failed, failed[0] if failed else verdicts[-1])
item("exit", status == 0, f"simulator exit {status}")
named = [line.strip() for line in lines if args.assertion in line]
if named:
    item(args.assertion, False, f"{len(named)} lines name it, first: {named[0]}")
else:
    item(args.assertion, True, "no line names it")
finish()
