import sys


class InputError(Exception):
    def __init__(self, message, path=None, line=None):
        super().__init__(message)
        self.message = message
        self.path = path
        self.line = line

    def __str__(self):
        if self.path is None:
            return "error: " + self.message
        if self.line is None:
            return "%s: error: %s" % (self.path, self.message)
        return "%s:%d: error: %s" % (self.path, self.line, self.message)


def warn(message, path=None, line=None):
    where = ""
    if path is not None:
        where = path + (":%d" % line if line is not None else "") + ": "
    sys.stderr.write("ipfc: %swarning: %s\n" % (where, message))


def read_lines(path):
    try:
        with open(path, encoding="ascii") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read: %s" % error.strerror, path)
    except UnicodeDecodeError as error:
        with open(path, "rb") as handle:
            line = handle.read()[:error.start].count(b"\n") + 1
        raise InputError("not ASCII text (byte %d)" % error.start, path, line)
    for number, raw in enumerate(text.split("\n"), 1):
        words = raw.split("#", 1)[0].split()
        if words:
            yield number, words


class Cursor:
    """Walks the words of one input line and reports errors against it."""

    def __init__(self, path, line, words):
        self.path = path
        self.line = line
        self.words = words
        self.index = 0

    def error(self, message):
        return InputError(message, self.path, self.line)

    def more(self):
        return self.index < len(self.words)

    def peek(self):
        return self.words[self.index] if self.more() else None

    def word(self, what):
        if not self.more():
            raise self.error("missing %s" % what)
        self.index += 1
        return self.words[self.index - 1]

    def number(self, what, limit):
        text = self.word(what)
        value = parse_number(text)
        if value is None:
            raise self.error("%s '%s' is not a number" % (what, text))
        if value > limit:
            raise self.error("%s %s is above %d" % (what, text, limit))
        return value

    def accept(self, keyword):
        if self.peek() == keyword:
            self.index += 1
            return True
        return False

    def done(self):
        if self.more():
            raise self.error("unexpected '%s'" % self.words[self.index])


def parse_number(text):
    try:
        if text.lower().startswith(("0x", "0b")):
            return int(text, 0)
        if text.isdigit():
            return int(text, 10)
    except ValueError:
        pass
    return None


def parse_value(text):
    """Integer, or an IPv4 address in dotted form."""
    parts = text.split(".")
    if len(parts) == 4 and all(part.isdigit() for part in parts):
        octets = [int(part) for part in parts]
        if all(octet < 256 for octet in octets):
            return (octets[0] << 24) | (octets[1] << 16) | (octets[2] << 8) | octets[3]
        return None
    return parse_number(text)


def is_name(text):
    return (text[:1].isalpha() or text[:1] == "_") and all(
        ch.isalnum() or ch == "_" for ch in text)
