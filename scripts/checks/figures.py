"""Figures files and verdicts"""

import sys


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines:
        raise Unreadable(f"{path}: empty")
    return lines


def value(lines, *key, path=""):
    found = [line[len(key):] for line in lines if tuple(line[:len(key)]) == key]
    if len(found) != 1:
        raise Unreadable(f"{path}: {' '.join(key)} found {len(found)} times, once wanted")
    return found[0]


def number(text, path=""):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: '{text}' is no number")


class Verdict:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def judge(self, label, ok, detail):
        print(f"{self.name}: {label}: {detail} {'pass' if ok else 'FAIL'}")
        if not ok:
            self.misses.append(label)

    def close(self):
        if self.misses:
            print(f"{self.name}: FAILED ({len(self.misses)} misses: {', '.join(self.misses)})")
            sys.exit(1)
        print(f"{self.name}: passed")


def run(name, body):
    try:
        body()
    except Unreadable as error:
        print(f"{name}: FAILED, cannot judge: {error}")
        sys.exit(1)
