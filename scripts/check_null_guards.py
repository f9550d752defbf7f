#!/usr/bin/env python3
"""Finds a condition or expression of the bench and model that tests a class handle for null and also reads one of
its members, such as `if (h != null && h.field)`.

The language evaluates && and || from the left and stops early, but the simulator that the sign-off runs can turn
such an expression into one that evaluates both operands (seen with expression coverage on), and then stops on a
null dereference. The test for null must stand in a condition of its own, with the member read nested inside it.

Spans examined: the condition of each if, while, for, assert and case, the right-hand side of each assignment and
each return expression, after comments and strings are removed. Expressions spread over several statements, and
handles reached through an array, a queue or another handle (`a[i].f`, `a.b.f`), are not examined.

Usage: check_null_guards.py FILE... ; exits 1 on a finding or on a file that cannot be read.
"""
import re
import sys

NULL_TEST = re.compile(r"\b(\w+)\s*[!=]=\s*null\b|\bnull\s*[!=]=\s*(\w+)\b")
KEYWORDS = re.compile(r"\b(if|while|for|assert|case)\s*\(")
ASSIGN = re.compile(r"(?<![=!<>])=(?!=)")


def strip(text):
    """Blanks comments and strings, keeping line breaks so that offsets map to lines."""
    out = []
    i = 0
    while i < len(text):
        if text.startswith("//", i):
            j = text.find("\n", i)
            j = len(text) if j < 0 else j
            out.append(" " * (j - i))
            i = j
        elif text.startswith("/*", i):
            j = text.find("*/", i + 2)
            j = len(text) if j < 0 else j + 2
            out.append(re.sub(r"[^\n]", " ", text[i:j]))
            i = j
        elif text[i] == '"':
            j = i + 1
            while j < len(text) and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            j = min(j + 1, len(text))
            out.append(re.sub(r"[^\n]", " ", text[i:j]))
            i = j
        else:
            out.append(text[i])
            i += 1
    return "".join(out)


def balanced(text, start):
    """End of the parenthesised group that opens at text[start]."""
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "(":
            depth += 1
        elif text[i] == ")":
            depth -= 1
            if depth == 0:
                return i + 1
    return len(text)


def spans(text):
    for match in KEYWORDS.finditer(text):
        start = match.end() - 1
        yield start, text[start:balanced(text, start)]
    for match in ASSIGN.finditer(text):
        end = text.find(";", match.end())
        if end > 0:
            yield match.end(), text[match.end():end]
    for match in re.finditer(r"\breturn\b", text):
        end = text.find(";", match.end())
        if end > 0:
            yield match.end(), text[match.end():end]


def findings(path):
    with open(path, encoding="utf-8") as handle:
        text = strip(handle.read())
    found = set()
    for start, span in spans(text):
        for test in NULL_TEST.finditer(span):
            name = test.group(1) or test.group(2)
            if re.search(r"(?<![\w.\]])" + re.escape(name) + r"\s*\.\s*\w", span):
                line = text.count("\n", 0, start + test.start()) + 1
                found.add((line, name))
    return sorted(found)


def main(paths):
    if not paths:
        print("check_null_guards: no files given")
        return 1
    count = 0
    for path in paths:
        try:
            result = findings(path)
        except OSError as error:
            print(f"check_null_guards: cannot read {path}: {error}")
            return 1
        for line, name in result:
            print(f"{path}:{line}: '{name}' is tested for null and its member read in one expression")
            count += 1
    if count:
        print(f"check_null_guards: {count} finding(s) in {len(paths)} files")
        return 1
    print(f"check_null_guards: {len(paths)} files, no handle read in the expression that tests it for null")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
