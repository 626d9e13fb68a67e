#!/usr/bin/env python3
"""Prints the Liberty files of one corner role (slow, typ or fast) from signoff/libraries.toml, cells first."""

import os
import sys
import tomllib

ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in ROLES:
        sys.exit("usage: libraries.py slow|typ|fast")
    role = ROLES[sys.argv[1]]
    setting = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "libraries.toml")
    with open(setting, "rb") as channel:
        data = tomllib.load(channel)
    corners = [corner for corner in data.get("corner", []) if corner.get("role") == role]
    if len(corners) != 1:
        sys.exit(f"libraries.py: {len(corners)} corners of role {role} in {setting}")
    files = corners[0]["lib"] if isinstance(corners[0]["lib"], list) else [corners[0]["lib"]]
    for macro in data.get("macro", []):
        if role not in macro.get("lib", {}):
            sys.exit(f"libraries.py: {macro['name']} has no {role} Liberty in {setting}")
        files.append(macro["lib"][role])
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    files = [name.replace("$PDK_ROOT", pdk_root) for name in files]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"libraries.py: missing {' '.join(missing)}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
