# Spare cells that an ECO patch puts to use

import sys
import tomllib

# Signal pins of the spare masters, inputs then outputs
SPARE_PINS = {
    "SDFHx1_ASAP7_75t_R": (("CLK", "D", "SE", "SI"), ("QN",)),
    "NAND2x1_ASAP7_75t_R": (("A", "B"), ("Y",)),
    "NOR2x1_ASAP7_75t_R": (("A", "B"), ("Y",)),
    "INVx1_ASAP7_75t_R": (("A",), ("Y",)),
    "BUFx2_ASAP7_75t_R": (("A",), ("Y",)),
    "AOI21x1_ASAP7_75t_R": (("A1", "A2", "B"), ("Y",)),
    "OAI21x1_ASAP7_75t_R": (("A1", "A2", "B"), ("Y",)),
    "AO22x1_ASAP7_75t_R": (("A1", "A2", "B1", "B2"), ("Y",)),
    "XOR2x1_ASAP7_75t_R": (("A", "B"), ("Y",)),
    "TIEHIx1_ASAP7_75t_R": ((), ("H",)),
    "TIELOx1_ASAP7_75t_R": ((), ("L",)),
}
TIE_OUTPUTS = (("TIEHI", "H"), ("TIELO", "L"))
REQUIRED = ("instance", "becomes", "does", "pins")
OPTIONAL = ("unscanned",)


class PatchError(Exception):
    pass


def text_field(entry, key, where):
    value = entry.get(key)
    if not isinstance(value, str) or not value.strip():
        raise PatchError("%s: '%s' must be a non-empty string" % (where, key))
    return value.strip()


def read_patch(path, prefix):
    # Return the used spares as {instance: entry}, with every field checked
    try:
        with open(path, "rb") as handle:
            patch = tomllib.load(handle)
    except OSError as error:
        raise PatchError(str(error))
    except tomllib.TOMLDecodeError as error:
        raise PatchError("%s: %s" % (path, error))
    entries = patch.get("spare", [])
    if not isinstance(entries, list) or not all(isinstance(entry, dict) for entry in entries):
        raise PatchError("%s: 'spare' must be an array of tables ([[spare]])" % path)

    used = {}
    for number, entry in enumerate(entries, 1):
        where = "%s: spare %d" % (path, number)
        for key in entry:
            if key not in REQUIRED + OPTIONAL:
                raise PatchError("%s: unknown key '%s'" % (where, key))
        instance = text_field(entry, "instance", where)
        where = "%s: spare %s" % (path, instance)
        if not instance.startswith(prefix):
            raise PatchError("%s: the name does not start with %s" % (where, prefix))
        if instance in used:
            raise PatchError("%s: listed twice" % where)
        pins = entry.get("pins")
        if not isinstance(pins, dict) or not pins:
            raise PatchError("%s: 'pins' must be a table of at least one pin" % where)
        for pin, net in pins.items():
            if not isinstance(net, str) or not net.strip():
                raise PatchError("%s: pin %s needs a net name" % (where, pin))
        used[instance] = {
            "becomes": text_field(entry, "becomes", where),
            "does": text_field(entry, "does", where),
            "pins": {pin: net.strip() for pin, net in pins.items()},
            "unscanned": text_field(entry, "unscanned", where) if "unscanned" in entry else None,
        }
    return used


def load(path, prefix, check_name, stream=sys.stdout):
    # Read a patch for a check, and say what it holds or why it can't be read
    try:
        used = read_patch(path, prefix)
    except PatchError as error:
        print("%s: FAIL, %s" % (check_name, error), file=stream)
        return None
    print("%s: %d spare cells in use by %s" % (check_name, len(used), path), file=stream)
    return used


def tie_nets(instances):
    nets = set()
    for name, master, pins in instances:
        for prefix, pin in TIE_OUTPUTS:
            if master.startswith(prefix) and pins.get(pin):
                nets.add(pins[pin])
    return nets


def check(instances, used, prefix):
    # Hold every spare's connections to the patch, one failure line a spare
    # The pins that a used spare's entry leaves out must stay as the spare was
    # left, inputs on a tie and outputs open. An unused low tie still drives its
    # cluster's low net, so its output is not held open.
    instances = list(instances)
    ties = tie_nets(instances)
    spares = {name: (master, pins) for name, master, pins in instances if name.startswith(prefix)}
    failures = ["used spare %s is not in the design" % name for name in sorted(set(used) - set(spares))]
    for name, (master, pins) in sorted(spares.items()):
        if master not in SPARE_PINS:
            failures.append("spare %s: %s is not a spare master" % (name, master))
            continue
        inputs, outputs = SPARE_PINS[master]
        entry = used.get(name)
        listed = entry["pins"] if entry else {}
        problems = ["the cell has no pin %s" % pin for pin in sorted(set(listed) - set(inputs + outputs))]
        for pin in inputs + outputs:
            net = pins.get(pin)
            if pin in listed:
                if net == listed[pin]:
                    continue
                if pin in inputs and net in ties:
                    problems.append("%s is still on the tie %s, the patch has %s" % (pin, net, listed[pin]))
                else:
                    problems.append("%s is on %s, the patch has %s" % (pin, net or "no net", listed[pin]))
            elif pin in inputs and net not in ties:
                problems.append("%s left the tie for %s%s" % (
                    pin, net or "no net", ", and the patch does not list it" if entry else ""))
            elif pin in outputs and net and not master.startswith("TIELO"):
                problems.append("%s drives %s%s" % (pin, net, ", and the patch does not list it" if entry else ""))
        if problems:
            failures.append("%s spare %s (%s): %s" % ("used" if entry else "unused", name, master, "; ".join(problems)))
    return failures
