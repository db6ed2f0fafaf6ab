#!/usr/bin/env python3
import re
import sys

# sign-off adds each macro's power from the limits, so the macro's own
# Liberty power would be counted twice
GROUPS = {"internal_power", "leakage_power"}
ATTRIBUTES = {"cell_leakage_power"}

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"/\\]+|/)
""", re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind in ("word", "string", "punct", "newline"):
            found.append((kind, match.group(), match.start(), match.end(), line))
        line += match.group().count("\n")
        position = match.end()
    return found


class Parser:
    """Statements of a Liberty group, each as (name, kind, start, end)."""

    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0
        self.spans = []

    def peek(self, skip_newlines=True):
        index = self.index
        while skip_newlines and index < len(self.items) and self.items[index][0] == "newline":
            index += 1
        return self.items[index] if index < len(self.items) else None

    def take(self, skip_newlines=True):
        while skip_newlines and self.index < len(self.items) and self.items[self.index][0] == "newline":
            self.index += 1
        if self.index >= len(self.items):
            raise LibertyError("unexpected end of file")
        item = self.items[self.index]
        self.index += 1
        return item

    def expect(self, text):
        item = self.take()
        if item[1] != text:
            raise LibertyError(f"line {item[4]}: expected '{text}', found '{item[1]}'")
        return item

    def statement(self):
        name = self.take()
        if name[0] != "word":
            raise LibertyError(f"line {name[4]}: expected a name, found '{name[1]}'")
        following = self.take()
        if following[1] == ":":
            # simple attribute, ended by a semicolon or the end of its line
            values = 0
            while True:
                item = self.take(skip_newlines=False)
                if item[1] == ";" or item[0] == "newline":
                    if values == 0:
                        raise LibertyError(f"line {name[4]}: {name[1]} has no value")
                    end = item[3] if item[1] == ";" else item[2]
                    return (name[1], "attribute", name[2], end)
                if item[1] in "{}":
                    raise LibertyError(f"line {item[4]}: '{item[1]}' in the value of {name[1]}")
                values += 1
        if following[1] != "(":
            raise LibertyError(f"line {following[4]}: expected ':' or '(' after {name[1]}")
        while True:
            item = self.take()
            if item[1] == ")":
                break
            if item[1] in "{};":
                raise LibertyError(f"line {item[4]}: '{item[1]}' inside the parentheses of {name[1]}")
        close = item
        after = self.peek()
        if after is not None and after[1] == "{":
            self.take()
            while True:
                after = self.peek()
                if after is None:
                    raise LibertyError(f"line {name[4]}: group {name[1]} is never closed")
                if after[1] == "}":
                    end = self.take()[3]
                    break
                self.spans.append(self.statement())
            return (name[1], "group", name[2], end)
        # complex attribute; its semicolon is often left out
        if after is not None and after[1] == ";":
            return (name[1], "attribute", name[2], self.take()[3])
        return (name[1], "attribute", name[2], close[3])

    def library(self):
        top = self.statement()
        self.spans.append(top)
        if top[0] != "library" or top[1] != "group":
            raise LibertyError("the file is not a library group")
        if self.peek() is not None:
            raise LibertyError(f"line {self.peek()[4]}: text after the library group")
        return self.spans


def removable(spans):
    return [span for span in spans
            if (span[1] == "group" and span[0] in GROUPS)
            or (span[1] == "attribute" and span[0] in ATTRIBUTES)]


def strip(text):
    spans = Parser(text).library()
    cut = removable(spans)
    if not cut:
        raise LibertyError("no internal_power, leakage_power or cell_leakage_power to remove")
    # outer spans first, so that a span inside a removed one is skipped
    cut.sort(key=lambda span: (span[2], -span[3]))
    pieces = []
    position = 0
    for _, _, start, end in cut:
        if start < position:
            continue
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip() == "":
            start = line_start
        line_end = text.find("\n", end)
        if line_end != -1 and text[end:line_end].strip() == "":
            end = line_end + 1
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    return "".join(pieces), len(cut)


def main():
    if len(sys.argv) != 3:
        print("usage: strip_liberty_power.py INPUT.lib OUTPUT.lib", file=sys.stderr)
        return 2
    source, target = sys.argv[1:]
    try:
        with open(source) as handle:
            text = handle.read()
        stripped, count = strip(text)
        left = removable(Parser(stripped).library())
        if left:
            raise LibertyError(f"{len(left)} power statements left after stripping")
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        print(f"strip_liberty_power: {source}: {error}", file=sys.stderr)
        return 1
    with open(target, "w") as handle:
        handle.write(stripped)
    print(f"strip_liberty_power: {source}: removed {count} power statements, wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
