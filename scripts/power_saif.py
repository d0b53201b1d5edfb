import re

ENTRY = re.compile(r"^\s*\((\S+)\s+((?:\(\s*T[01ZXBC]\s+\d+\s*\)\s*)+)\)\s*$")
STATE = re.compile(r"\(\s*(T[01ZXBC])\s+(\d+)\s*\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)\s*$")
HEADER = re.compile(r"^\s*\((DURATION|TIMESCALE)\s+([^)]*)\)\s*$")
UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


class SaifError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Saif:
    """Net activity of one scope of a SAIF file, keyed by the plain net name."""

    def __init__(self, path, scope):
        self.duration = None
        self.timescale = None
        self.nets = {}
        self.pins = {}
        wanted = scope.split("/")
        path_stack = []
        depth = 0
        stack = []
        try:
            handle = open(path)
        except OSError as error:
            raise SaifError(f"cannot read {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                match = INSTANCE.match(text)
                if match:
                    path_stack.append(plain(match.group(1)))
                    stack.append("instance")
                    continue
                match = ENTRY.match(text)
                if match and stack and stack[-1] == "net":
                    states = dict(STATE.findall(match.group(2)))
                    record = (int(states.get("T0", 0)), int(states.get("T1", 0)), int(states.get("TC", 0)))
                    name = plain(match.group(1))
                    if path_stack == wanted:
                        self.nets[name] = record
                    elif path_stack[:len(wanted)] == wanted:
                        self.pins[("/".join(path_stack[len(wanted):]), name)] = record
                    continue
                match = HEADER.match(text)
                if match:
                    if match.group(1) == "DURATION":
                        self.duration = int(match.group(2))
                    else:
                        scale = re.match(r"^(\d+)\s*(fs|ps|ns|us)$", match.group(2).strip())
                        if not scale:
                            raise SaifError(f"{path}:{number}: unread TIMESCALE {match.group(2)}")
                        self.timescale = int(scale.group(1)) * UNITS[scale.group(2)]
                    continue
                if text in ("(NET", "(PORT"):
                    stack.append("net")
                    continue
                if text == ")":
                    if not stack:
                        depth -= 1
                        continue
                    if stack.pop() == "instance":
                        path_stack.pop()
                    continue
                if text.startswith("(SAIFILE"):
                    depth += 1
                    continue
                if re.match(r'^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DESIGN|DATE|VENDOR|VERSION)\b', text):
                    continue
                raise SaifError(f"{path}:{number}: unread line: {text[:120]}")
        if self.duration is None or self.timescale is None:
            raise SaifError(f"{path}: no DURATION or TIMESCALE")
        if not self.nets:
            raise SaifError(f"{path}: no nets in scope {scope}")

    def seconds(self):
        return self.duration * self.timescale

    def high(self, net):
        return self.nets[net][1] / self.duration

    def toggles(self, net):
        return self.nets[net][2]


def write_flat_names(source, target):
    """Copy a SAIF so that the timer can read it against a flat database.

    The SAIF grammar allows no divider inside a name, so every flattened
    instance name gets the database's own form with '$' for '/', which the
    power run also gives the instances. Nets of the flat top carry a divider
    too, and as they are no pins they are left out.
    """
    instances = 0
    depth = 0
    tops = 0
    skipping = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            text = line.strip()
            match = INSTANCE.match(line)
            # The grammar takes one top instance, so packages dumped beside the bench are dropped.
            if match or text in ("(NET", "(PORT"):
                if depth == 0:
                    tops += 1
                    skipping = tops > 1
                depth += 1
            elif text == ")" and depth > 0:
                depth -= 1
                if skipping:
                    skipping = depth > 0
                    continue
            if skipping:
                continue
            if match:
                name = match.group(1).replace("\\", "")
                if "/" in name or "[" in name:
                    name = name.replace("[", "\\[").replace("]", "\\]").replace("/", "$")
                    instances += 1
                writer.write(line[:line.index("(INSTANCE")] + f"(INSTANCE {name}\n")
                continue
            match = ENTRY.match(line)
            if match and "/" in match.group(1):
                continue
            writer.write(line)
    return instances


if __name__ == "__main__":
    import sys
    if len(sys.argv) != 3:
        sys.exit("usage: power_saif.py SOURCE TARGET")
    count = write_flat_names(sys.argv[1], sys.argv[2])
    if count == 0:
        print(f"power_estimate: FAIL no flattened instance in {sys.argv[1]}")
        sys.exit(1)
    print(f"power_estimate: {count} instance names rewritten in {sys.argv[2]}")
