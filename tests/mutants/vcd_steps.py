# Signal histories of a proof's counterexample trace


def read_vcd(path):
    codes = {}
    scope = []
    changes = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    changes.setdefault(name, []).append((time, words[0][0]))
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    changes.setdefault(name, []).append((time, words[0][1:]))
    return changes


def value_at(history, time):
    value = "?"
    for when, bits in history:
        if when > time:
            break
        value = bits
    if any(bit in "xz" for bit in value):
        return value
    return str(int(value, 2))


def clock_edges(changes, clock):
    """Times of the clock's rising edges, or of every change where the trace has no clock."""
    edges = [when for when, bits in changes.get(clock, []) if bits == "1"]
    if not edges:
        edges = sorted({when for history in changes.values() for when, _ in history})
    return edges
