from source import Cursor, InputError, is_name, read_lines, warn

MAX_NODES = 64
MAX_TRANSITIONS = 8
MAX_DESCRIPTORS = 4
SLOTS = 24
WINDOW = 256


class Node:
    def __init__(self, name, index, path, line):
        self.name = name
        self.index = index
        self.path = path
        self.line = line
        self.terminal = False
        self.key_word = 0
        self.key_mask = 0
        self.has_key = False
        self.has_length = False
        self.len_off = 0
        self.len_mask = 0
        self.len_shift = 0
        self.len_scale = 0
        self.len_base = 0
        self.min_len = None
        self.span_floor = 0
        self.span = 0
        self.default = None
        self.default_next = 0
        self.transitions = []
        self.descriptors = []

    def smallest_length(self):
        if self.len_mask == 0:
            return self.len_base
        smallest = None
        for raw in range(256):
            length = self.len_base + (((raw & self.len_mask) >> self.len_shift) << self.len_scale)
            if length >= (self.min_len or 0) and length % 2 == 0:
                if smallest is None or length < smallest:
                    smallest = length
        return smallest


class Graph:
    def __init__(self):
        self.nodes = []
        self.slots = {}
        self.cyclic = False


def parse_graph(path):
    graph = Graph()
    by_name = {}
    references = []
    node = None
    seen = set()

    for line, words in read_lines(path):
        cursor = Cursor(path, line, words)
        keyword = cursor.word("keyword")

        if keyword == "slot":
            name = cursor.word("slot name")
            if not is_name(name):
                raise cursor.error("bad slot name '%s'" % name)
            number = cursor.number("slot", 255)
            if number >= SLOTS:
                raise cursor.error("slot %d is above %d" % (number, SLOTS - 1))
            if name in graph.slots:
                raise cursor.error("slot name '%s' declared twice" % name)
            cursor.done()
            graph.slots[name] = number
            continue

        if keyword == "node":
            name = cursor.word("node name")
            if not is_name(name):
                raise cursor.error("bad node name '%s'" % name)
            if name in by_name:
                raise cursor.error("node '%s' defined twice (first at line %d)"
                                   % (name, by_name[name].line))
            cursor.done()
            if len(graph.nodes) == MAX_NODES:
                raise cursor.error("more than %d nodes" % MAX_NODES)
            if node is not None:
                finish_node(node)
            node = Node(name, len(graph.nodes), path, line)
            graph.nodes.append(node)
            by_name[name] = node
            seen = set()
            continue

        if node is None:
            raise cursor.error("'%s' outside a node" % keyword)

        single = ("terminal", "key", "length", "min", "span", "default")
        if keyword in single:
            if keyword in seen:
                raise cursor.error("'%s' given twice in node '%s'" % (keyword, node.name))
            seen.add(keyword)

        if keyword == "terminal":
            node.terminal = True
        elif keyword == "key":
            offset = cursor.number("key offset", 1 << 16)
            if offset % 2:
                raise cursor.error("key offset %d is odd" % offset)
            if offset + 2 > WINDOW:
                raise cursor.error("key word at byte %d is outside the 256-byte window" % offset)
            node.key_word = offset // 2
            node.key_mask = 0xFFFF
            if cursor.accept("mask"):
                node.key_mask = cursor.number("key mask", 0xFFFF)
            node.has_key = True
        elif keyword == "length":
            node.has_length = True
            if cursor.accept("byte"):
                offset = cursor.number("length byte offset", 1 << 16)
                if offset >= WINDOW:
                    raise cursor.error("length byte %d is outside the 256-byte window" % offset)
                node.len_off = offset
                if not cursor.accept("mask"):
                    raise cursor.error("missing 'mask' after the length byte")
                node.len_mask = cursor.number("length mask", 0xFF)
                if node.len_mask == 0:
                    raise cursor.error("length mask is zero, write a fixed length instead")
                while cursor.more():
                    option = cursor.word("length option")
                    if option == "shift":
                        node.len_shift = cursor.number("length shift", 7)
                    elif option == "scale":
                        node.len_scale = cursor.number("length scale", 3)
                    elif option == "base":
                        node.len_base = cursor.number("length base", 255)
                    else:
                        raise cursor.error("unknown length option '%s'" % option)
            else:
                length = cursor.number("length", 255)
                if length % 2:
                    raise cursor.error("fixed length %d is odd" % length)
                node.len_base = length
        elif keyword == "min":
            node.min_len = cursor.number("minimum length", 255)
        elif keyword == "span":
            node.span_floor = cursor.number("span", 255)
        elif keyword == "extract":
            slot_text = cursor.word("slot")
            offset = cursor.number("field offset", 1 << 16)
            width = cursor.number("field width", 4)
            if width == 0:
                raise cursor.error("field width is zero")
            if len(node.descriptors) == MAX_DESCRIPTORS:
                raise cursor.error("more than %d fields in node '%s'" % (MAX_DESCRIPTORS, node.name))
            if offset + width > WINDOW:
                raise cursor.error("field at bytes %d to %d is outside the 256-byte window"
                                   % (offset, offset + width - 1))
            node.descriptors.append([slot_text, offset, width, line])
        elif keyword == "next":
            key = cursor.number("transition key", 0xFFFF)
            target = cursor.word("next node")
            if len(node.transitions) == MAX_TRANSITIONS:
                raise cursor.error("more than %d transitions in node '%s'" % (MAX_TRANSITIONS, node.name))
            for other in node.transitions:
                if other[0] == key:
                    raise cursor.error("transition key 0x%04x given twice in node '%s' (first at line %d)"
                                       % (key, node.name, other[2]))
            node.transitions.append([key, target, line])
            references.append((node, target, line))
        elif keyword == "default":
            node.default = cursor.word("default node")
            references.append((node, node.default, line))
        else:
            raise cursor.error("unknown keyword '%s'" % keyword)
        cursor.done()

    if node is None:
        raise InputError("graph has no nodes", path)
    finish_node(node)

    for owner, target, line in references:
        if target not in by_name:
            raise InputError("node '%s' is not defined" % target, path, line)

    for item in graph.nodes:
        resolve_node(graph, item, by_name)

    cycle = find_cycle(graph)
    if cycle:
        graph.cyclic = True
        names = " -> ".join(graph.nodes[n].name for n in cycle)
        warn("graph has a cycle: %s" % names, path, graph.nodes[cycle[0]].line)
    return graph


def finish_node(node):
    def fail(message):
        return InputError(message, node.path, node.line)

    if node.terminal:
        for what, present in (("key", node.has_key), ("length", node.has_length),
                              ("transitions", bool(node.transitions)),
                              ("default", node.default is not None),
                              ("min", node.min_len is not None)):
            if present:
                raise fail("terminal node '%s' has %s" % (node.name, what))
    else:
        if not node.has_length:
            raise fail("node '%s' has no length" % node.name)
        if node.default is None:
            raise fail("node '%s' has no default" % node.name)
        if node.transitions and not node.has_key:
            raise fail("node '%s' has transitions but no key" % node.name)
        for key, target, line in node.transitions:
            if key & ~node.key_mask:
                raise InputError("transition key 0x%04x has bits outside key mask 0x%04x"
                                 % (key, node.key_mask), node.path, line)
    if node.min_len is None:
        node.min_len = 0


def resolve_node(graph, node, by_name):
    span = node.span_floor
    if not node.terminal:
        span = max(span, 2 * node.key_word + 2, node.len_off + 1)
        node.default_next = by_name[node.default].index
        node.transitions = [(key, by_name[target].index, line) for key, target, line in node.transitions]

    slots_used = {}
    resolved = []
    for slot_text, offset, width, line in node.descriptors:
        if slot_text.isdigit():
            slot = int(slot_text)
            if slot >= SLOTS:
                raise InputError("slot %d is above %d" % (slot, SLOTS - 1), node.path, line)
        elif slot_text in graph.slots:
            slot = graph.slots[slot_text]
        else:
            raise InputError("slot '%s' is not declared" % slot_text, node.path, line)
        if slot in slots_used:
            raise InputError("slot %d written twice in node '%s' (first at line %d)"
                             % (slot, node.name, slots_used[slot]), node.path, line)
        slots_used[slot] = line
        resolved.append((slot, offset, width, line))
        span = max(span, offset + width)
    node.descriptors = resolved

    if span > 255:
        raise InputError("node '%s' reads up to byte %d, outside the span it can check (255)"
                         % (node.name, span - 1), node.path, node.line)
    node.span = span


def successors(node):
    if node.terminal:
        return []
    return [target for _, target, _ in node.transitions] + [node.default_next]


def find_cycle(graph):
    state = [0] * len(graph.nodes)
    stack = []

    def visit(index):
        state[index] = 1
        stack.append(index)
        for target in successors(graph.nodes[index]):
            if state[target] == 1:
                return stack[stack.index(target):] + [target]
            if state[target] == 0:
                found = visit(target)
                if found:
                    return found
        stack.pop()
        state[index] = 2
        return None

    for start in range(len(graph.nodes)):
        if state[start] == 0:
            found = visit(start)
            if found:
                return found
    return None


def deepest_path(graph):
    """Longest path from node 0 by transitions, ties broken by bytes, with
    every header at its smallest legal length. None for a cyclic graph."""
    if graph.cyclic:
        return None
    best = {}

    def walk(index):
        if index in best:
            return best[index]
        node = graph.nodes[index]
        if node.terminal:
            best[index] = (0, node.span, [index])
            return best[index]
        length = node.smallest_length()
        result = (0, 0, [index])
        if length is not None:
            for target in sorted(set(successors(node))):
                depth, size, path = walk(target)
                candidate = (depth + 1, size + length, [index] + path)
                if candidate[:2] > result[:2]:
                    result = candidate
        best[index] = result
        return result

    return walk(0)
