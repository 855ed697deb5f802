"""Runs a command and appends its wall time and peak memory to a usage file."""
import argparse
import resource
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("usage")
    parser.add_argument("stage")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command")

    start = time.monotonic()
    status = subprocess.call(command)
    wall = time.monotonic() - start
    # ru_maxrss of the children is the largest single process, in KiB on Linux
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    with open(arguments.usage, "a") as usage:
        usage.write(f"{arguments.stage} wall_s {wall:.0f} peak_gib {peak:.1f} status {status}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
