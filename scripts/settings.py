"""Read the layout settings, which are plain Tcl 'set NAME VALUE' lines."""

import re

LINE = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: not a plain set line: {text}")
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings
