# ============================================================================
# check_common.py
# Tool runner and verdict functions of the checks
# ============================================================================

import os
import shlex
import signal
import subprocess
import sys


class CheckError(Exception):
    """A check that cannot run, which counts as a failure."""


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} is empty: {path}")
    return path


def command_words(template, **fields):
    """Fill a command template of tools/checks.mk ({top}, {files}, {plusargs}, {script})."""
    if not template or not template.strip():
        raise CheckError("no command given for the tool")
    words = []
    for word in shlex.split(template):
        key = word[1:-1]
        if word.startswith("{") and word.endswith("}") and key in fields:
            value = fields[key]
            words.extend(value if isinstance(value, list) else [value])
        elif word.startswith("{") and word.endswith("}"):
            raise CheckError(f"the command template names {word}, which this check does not fill")
        else:
            words.append(word)
    return words


def run(words, log_path, timeout_s, env=None, cwd=None):
    """Run one tool session, keep its log, and return (exit code, log text)."""
    merged = dict(os.environ)
    merged.update(env or {})
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in words) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(words, stdout=log, stderr=subprocess.STDOUT,
                                       env=merged, cwd=cwd, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start {words[0]}: {error}")
        try:
            status = process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            # The session's own group, so that compilers it started end too
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"timed out after {timeout_s} s, log {log_path}")
    with open(log_path, errors="replace") as log:
        return status, log.read()


def finish(name, failures, notes=()):
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {name}: {failure}")
    print(f"{name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main_guard(name, body):
    try:
        sys.exit(body())
    except CheckError as error:
        print(f"FAIL {name}: cannot run: {error}")
        print(f"{name}: FAIL")
        sys.exit(2)
