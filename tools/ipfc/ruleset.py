from source import Cursor, InputError, is_name, parse_number, parse_value, read_lines

PROFILES = 4
KEYS = 4
PORTS = 8
MAX_RULE = 2047
EXCEPTIONS = {"truncated": 1, "malformed": 2, "window": 3, "limit": 4}


class Profile:
    def __init__(self, number, name, line):
        self.number = number
        self.name = name
        self.line = line
        self.keys = []
        self.port = False


class Rule:
    def __init__(self, number, profile, path, line):
        self.number = number
        self.path = path
        self.profile = profile
        self.line = line
        self.values = []
        self.port = 0
        self.action = 0
        self.key = None


class RuleSet:
    def __init__(self):
        self.profiles = {}
        self.exception_actions = [0] * 4
        self.port_actions = [0] * PORTS
        self.rules = []


def parse_action(cursor):
    action = None
    capture = False
    while cursor.more():
        word = cursor.word("action")
        if word in ("forward", "drop"):
            if action is not None:
                raise cursor.error("action given twice")
            action = 1 if word == "forward" else 0
        elif word == "capture":
            if capture:
                raise cursor.error("'capture' given twice")
            capture = True
        else:
            raise cursor.error("unknown action '%s'" % word)
    if action is None:
        raise cursor.error("missing 'forward' or 'drop'")
    return action | (2 if capture else 0)


def parse_ports(cursor):
    text = cursor.word("port list")
    if text == "all":
        return list(range(PORTS))
    ports = []
    for part in text.split(","):
        bounds = part.split("-")
        numbers = [parse_number(bound) for bound in bounds]
        if len(bounds) > 2 or None in numbers:
            raise cursor.error("bad port list '%s'" % text)
        first, last = numbers[0], numbers[-1]
        if last >= PORTS or first > last:
            raise cursor.error("bad port list '%s'" % text)
        ports.extend(range(first, last + 1))
    return ports


def resolve_slot(text, slots, cursor):
    if text.isdigit():
        slot = int(text)
        if slot >= 24:
            raise cursor.error("slot %d is above 23" % slot)
        return slot
    if text not in slots:
        raise cursor.error("slot '%s' is not declared in the graph" % text)
    return slots[text]


def parse_rules(path, slots):
    rules = RuleSet()
    by_name = {}
    by_number = {}
    profile = None

    for line, words in read_lines(path):
        cursor = Cursor(path, line, words)
        keyword = cursor.word("keyword")

        if keyword == "profile":
            number = cursor.number("profile number", 255)
            if number >= PROFILES:
                raise cursor.error("profile %d is above %d" % (number, PROFILES - 1))
            name = cursor.word("profile name")
            if not is_name(name):
                raise cursor.error("bad profile name '%s'" % name)
            cursor.done()
            if number in rules.profiles:
                raise cursor.error("profile %d defined twice" % number)
            if name in by_name:
                raise cursor.error("profile '%s' defined twice" % name)
            profile = Profile(number, name, line)
            rules.profiles[number] = profile
            by_name[name] = profile
            continue

        if keyword in ("key", "port"):
            if profile is None:
                raise cursor.error("'%s' outside a profile" % keyword)
            if keyword == "port":
                if profile.port:
                    raise cursor.error("'port' given twice in profile '%s'" % profile.name)
                profile.port = True
            else:
                slot_text = cursor.word("slot")
                slot = resolve_slot(slot_text, slots, cursor)
                mask = 0xFFFFFFFF
                if cursor.accept("mask"):
                    mask = cursor.number("key mask", 0xFFFFFFFF)
                if len(profile.keys) == KEYS:
                    raise cursor.error("more than %d keys in profile '%s'" % (KEYS, profile.name))
                if any(existing[0] == slot for existing in profile.keys):
                    raise cursor.error("slot %d used twice in profile '%s'" % (slot, profile.name))
                profile.keys.append((slot, mask, slot_text))
            cursor.done()
            continue

        profile = None

        if keyword == "exception":
            name = cursor.word("exception name")
            if name not in EXCEPTIONS:
                raise cursor.error("unknown exception '%s'" % name)
            rules.exception_actions[EXCEPTIONS[name] - 1] = parse_action(cursor)
        elif keyword == "default":
            ports = parse_ports(cursor)
            action = parse_action(cursor)
            for port in ports:
                rules.port_actions[port] = action
        elif keyword == "rule":
            rules.rules.append(parse_rule(cursor, by_name, by_number, slots))
        else:
            raise cursor.error("unknown keyword '%s'" % keyword)

    for item in rules.profiles.values():
        if not item.keys and not item.port:
            raise InputError("profile '%s' has no keys" % item.name, path, item.line)
    return rules


def parse_rule(cursor, profiles, by_number, slots):
    number = cursor.number("rule number", 1 << 16)
    if number > MAX_RULE:
        raise cursor.error("rule number %d is above %d" % (number, MAX_RULE))
    if number in by_number:
        raise cursor.error("rule %d defined twice (first at line %d)" % (number, by_number[number].line))
    name = cursor.word("profile name")
    if name not in profiles:
        raise cursor.error("profile '%s' is not defined" % name)
    profile = profiles[name]
    rule = Rule(number, profile, cursor.path, cursor.line)
    by_number[number] = rule

    given = {}
    while cursor.more() and "=" in cursor.peek():
        field, _, text = cursor.word("field").partition("=")
        if field in given:
            raise cursor.error("field '%s' given twice" % field)
        value = parse_value(text)
        if value is None:
            raise cursor.error("value '%s' of field '%s' is not a number" % (text, field))
        given[field] = value

    if profile.port:
        if "port" not in given:
            raise cursor.error("missing field 'port'")
        rule.port = given.pop("port")
        if rule.port >= PORTS:
            raise cursor.error("port %d is above %d" % (rule.port, PORTS - 1))

    for slot, mask, slot_text in profile.keys:
        names = [slot_text, str(slot)]
        present = [item for item in names if item in given]
        if not present:
            raise cursor.error("missing field '%s'" % slot_text)
        value = given.pop(present[0])
        if value > 0xFFFFFFFF:
            raise cursor.error("value of field '%s' is wider than 32 bits" % slot_text)
        if value & ~mask:
            raise cursor.error("value 0x%08x of field '%s' has bits outside mask 0x%08x"
                               % (value, slot_text, mask))
        rule.values.append(value)
    if given:
        raise cursor.error("field '%s' is not a key of profile '%s'" % (sorted(given)[0], profile.name))

    rule.action = parse_action(cursor)
    return rule
