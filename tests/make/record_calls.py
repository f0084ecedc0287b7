"""Every $(call record,ROW,COMMAND) and $(call signoff_run,ROW,ARGS) in a
makefile must pass exactly two arguments. A comma inside the command splits
it, and the row then ends on a quoting error without running: release run 13
lost its chains, views and shift rows that way. Usage:
record_calls.py MAKEFILE [...]; exits 1 on any such call."""
import re
import sys

MACROS = ("record", "signoff_run")


def calls(text):
    """Yield (macro, line, arguments) for each call of MACROS."""
    pattern = re.compile(r"\$\(call (%s)," % "|".join(MACROS))
    for match in pattern.finditer(text):
        depth = 1
        index = match.end()
        arguments = [""]
        while depth:
            if index >= len(text):
                raise SystemExit("FAIL unterminated call at line %d" % (text.count("\n", 0, match.start()) + 1))
            char = text[index]
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            if char == "," and depth == 1:
                arguments.append("")
            else:
                arguments[-1] += char
            index += 1
        yield match.group(1), text.count("\n", 0, match.start()) + 1, arguments


def main(paths):
    status = 0
    count = 0
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro, line, arguments in calls(text):
            count += 1
            if len(arguments) != 2:
                print("FAIL %s:%d: $(call %s,%s,...) has %d arguments, expected 2 (a comma in the command?)"
                      % (path, line, macro, arguments[0], len(arguments)))
                status = 1
    if count == 0:
        print("FAIL no call of %s found in %s" % (" or ".join(MACROS), " ".join(paths)))
        status = 1
    if status == 0:
        print("PASS %d calls of %s, each with two arguments" % (count, " and ".join(MACROS)))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
