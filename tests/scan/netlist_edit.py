"""Instances and pin connections of a flat netlist, for making faulty copies"""

import re
from dataclasses import dataclass, field

INSTANCE = re.compile(r"^ +(\w+) +(\\\S+|\w+) +\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}


@dataclass
class Instance:
    master: str
    pins: dict = field(default_factory=dict)


def read_instances(text):
    """Instances by name without escape, each pin as (net, start, end) in the text"""
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        instance = Instance(match.group(1))
        for pin in PIN.finditer(match.group(3)):
            start = match.start(3) + pin.start(2)
            instance.pins[pin.group(1)] = (pin.group(2).strip(), start, match.start(3) + pin.end(2))
        instances[name] = instance
    if not instances:
        raise SystemExit("netlist_edit: no instance found")
    return instances


def drivers(instances):
    """Driving instance and pin of every net"""
    result = {}
    for name, instance in instances.items():
        for pin, (net, _, _) in instance.pins.items():
            if pin in OUTPUT_PINS:
                result[net] = (name, pin)
    return result


def pin(instances, name, pin_name):
    if name not in instances:
        raise SystemExit(f"netlist_edit: no instance {name}")
    if pin_name not in instances[name].pins:
        raise SystemExit(f"netlist_edit: {name} has no connected pin {pin_name}")
    return instances[name].pins[pin_name]


def net_text(net):
    """A net as it stands in a pin connection: an escaped name needs its closing space"""
    return f"{net} " if net.startswith("\\") else net


def apply(text, edits):
    """Replace (start, end, new) spans, latest first so that earlier spans stay put"""
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text
