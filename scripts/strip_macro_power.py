#!/usr/bin/env python3
# usage: strip_macro_power.py IN.lib OUT.lib
# Sign-off adds power.macro_mw to what a macro's Liberty states, so the power
# and drop runs read a copy without internal and leakage power. Timing groups
# stay as they are.
import re
import sys


def strip(text):
    output = []
    position = 0
    pattern = re.compile(r"\binternal_power\s*\(\s*\)\s*\{|\bleakage_power\s*\(\s*\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            output.append(text[position:])
            break
        output.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
    text = "".join(output)
    text = re.sub(r"(\bcell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0", text)
    return text


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    stripped = strip(text)
    if "internal_power" in stripped.replace("default_", ""):
        sys.exit(f"{source}: internal power left after stripping")
    with open(target, "w") as handle:
        handle.write(f"/* {source} without internal and leakage power, written by scripts/strip_macro_power.py */\n")
        handle.write(stripped)


if __name__ == "__main__":
    main()
