import os
import re
import sys


def refuse_absolute(path):
    if os.path.isabs(path):
        sys.exit(f"{path}: give a path relative to the copy, never an absolute one")


def read(path):
    refuse_absolute(path)
    with open(path) as handle:
        return handle.read()


# The new text is written beside the old file and renamed over it, so that a
# copy made with hard links never writes through to the real build.
def write(path, text):
    refuse_absolute(path)
    temporary = f"{path}.fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"{what}: found {text.count(old)} times, expected once")
    return text.replace(old, new)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
