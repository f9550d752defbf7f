# SDC commands split into words


class SdcSyntaxError(Exception):
    pass


def commands(text):
    """Yield (line, [(start, end, word)]) for each command of a Tcl text, words grouped by braces and brackets."""
    at = 0
    line = 1
    while at < len(text):
        words = []
        start_line = line
        while at < len(text):
            char = text[at]
            if text.startswith("\\\n", at):
                at += 2
                line += 1
                continue
            if char in " \t\r":
                at += 1
                continue
            if char in "\n;":
                at += 1
                line += char == "\n"
                if words:
                    break
                start_line = line
                continue
            if char == "#" and not words:
                end = text.find("\n", at)
                at = len(text) if end < 0 else end
                continue
            begin = at
            depth = []
            while at < len(text):
                char = text[at]
                if char == "\\" and not text.startswith("\\\n", at):
                    at += 2
                    continue
                if char in "[{":
                    depth.append("]" if char == "[" else "}")
                elif depth and char == depth[-1]:
                    depth.pop()
                elif not depth and (char in " \t\r\n;" or text.startswith("\\\n", at)):
                    break
                if char == "\n":
                    line += 1
                at += 1
            if depth:
                raise SdcSyntaxError(f"line {start_line}: unbalanced {''.join(depth)}")
            words.append((begin, at, text[begin:at]))
        if words:
            yield start_line, words
