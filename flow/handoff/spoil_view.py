"""Copy a view set with one view spoiled as a case file in tests/cases says."""

import os
import re
import sys


def remove_pin(text, name):
    match = re.search(r'\n\s*pin\("' + re.escape(name) + r'"\)\s*\{', text)
    if not match:
        sys.exit(f"SPOIL no pin {name} to remove")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[:match.start()] + text[index + 1:]
    sys.exit(f"SPOIL pin {name} has no end")


def main():
    case, source, target = sys.argv[1:]
    view = None
    edits = []
    for line in open(case):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "view":
            view = words[1]
        elif words[0] == "remove_pin":
            edits.append(words[1])
        else:
            sys.exit(f"SPOIL unknown command {words[0]} in {case}")
    if view is None or not edits:
        sys.exit(f"SPOIL {case} names no view and edit")

    os.makedirs(target, exist_ok=True)
    for name in os.listdir(source):
        path = os.path.join(target, name)
        if os.path.lexists(path):
            os.remove(path)
        if name != view:
            os.symlink(os.path.abspath(os.path.join(source, name)), path)
    text = open(os.path.join(source, view)).read()
    for name in edits:
        text = remove_pin(text, name)
    with open(os.path.join(target, view), "w") as spoiled:
        spoiled.write(text)
    print(f"SPOIL {view} in {target}: removed {' '.join(edits)}")


if __name__ == "__main__":
    main()
