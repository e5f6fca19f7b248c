"""Small functions shared by the project's own checks."""
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"


def fail(tag, message):
    print("%s: FAIL: %s" % (tag, message))
    sys.exit(1)


def need(tag, *paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail(tag, "missing input " + ", ".join(missing))


def run(tag, command, log):
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT)
    if status != 0:
        sys.stdout.write("".join(open(log).readlines()[-15:]))
        fail(tag, "%s exited with %d (log %s)" % (command[0], status, log))
    return open(log).read()
