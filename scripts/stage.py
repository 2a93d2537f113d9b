#!/usr/bin/env python3
# ===========================================================================
# stage.py : run a flow stage when its inputs change
# ===========================================================================

import argparse
import hashlib
import json
import os
import subprocess
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def input_digests(paths):
    digests = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        digests[path] = file_digest(path)
    return digests


def output_digests(paths):
    return {path: file_digest(path) for path in paths if os.path.isfile(path)}


def load_stamp(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return {}


def make_folder(path):
    folder = os.path.dirname(os.path.realpath(path))
    os.makedirs(folder, exist_ok=True)


def run_logged(command, log_path):
    make_folder(log_path)
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        for line in process.stdout:
            text = line.decode(errors="replace")
            log.write(text)
            sys.stdout.write(text)
        return process.wait()


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when its inputs change.")
    parser.add_argument("--name", required=True, help="stage name, for messages")
    parser.add_argument("--stamp", required=True, help="stamp file of the stage")
    parser.add_argument("--log", required=True, help="log file of the command")
    parser.add_argument("--inputs", nargs="*", default=[], help="files that the stage reads")
    parser.add_argument("--outputs", nargs="+", required=True, help="files that the stage writes")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the command")
    arguments = parser.parse_args()

    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("stage: no command given")

    wanted = {
        "command": command,
        "inputs": input_digests(arguments.inputs),
    }
    stamp = load_stamp(arguments.stamp)
    current = output_digests(arguments.outputs)
    unchanged = (
        stamp.get("command") == wanted["command"]
        and stamp.get("inputs") == wanted["inputs"]
        and len(current) == len(arguments.outputs)
        and stamp.get("outputs") == current
    )
    if unchanged:
        print(f"stage {arguments.name}: inputs unchanged, outputs kept")
        return 0

    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    for path in arguments.outputs:
        make_folder(path)
    print(f"stage {arguments.name}: running, log in {arguments.log}")
    status = run_logged(command, arguments.log)
    if status != 0:
        print(f"stage {arguments.name}: failed with exit code {status}", file=sys.stderr)
        return status

    written = output_digests(arguments.outputs)
    missing = [path for path in arguments.outputs if path not in written]
    if missing:
        print(f"stage {arguments.name}: outputs not written: {' '.join(missing)}", file=sys.stderr)
        return 1

    wanted["outputs"] = written
    make_folder(arguments.stamp)
    with open(arguments.stamp, "w") as handle:
        json.dump(wanted, handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
