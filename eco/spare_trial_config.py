#!/usr/bin/env python3
# ==============================================================================
# spare_trial_config.py : sign-off configurations of the change trial
# ==============================================================================
"""Usage: spare_trial_config.py TRIAL_DIR

Writes into TRIAL_DIR a design description whose RTL is the patched copy in
TRIAL_DIR/source, and two sign-off configurations of the part for the
trial's DEF: trial.toml against the patched RTL and its synthesis, and
released.toml against the released synthesis, which the trial must fail.
"""

import json
import sys

PART_DESIGN = "designs/cocoon_rts40.json"
PART_CONFIG = "signoff/cocoon_rts40.toml"
RELEASED_SYNTH = "build/cocoon_rts40/synth/cocoon_rts.v"


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 1
    trial = sys.argv[1].rstrip("/")

    design = json.load(open(PART_DESIGN))
    design["files"] = [f"{trial}/source/{path}" if path.startswith("rtl/") else path for path in design["files"]]
    with open(f"{trial}/design.json", "w") as out:
        json.dump(design, out, indent=2)

    text = open(PART_CONFIG).read()
    replacements = {
        f'design  = "{PART_DESIGN}"': f'name    = "cocoon_rts40"\ndesign  = "{trial}/design.json"',
        f'synth = "{RELEASED_SYNTH}"': f'synth = "{trial}/synth/cocoon_rts.v"',
        'def   = "build/cocoon_rts40/final/cocoon_rts.def"': f'def   = "{trial}/trial.def"',
    }
    for old, new in replacements.items():
        if old not in text:
            print(f"spare_trial_config: {PART_CONFIG} has no line {old}")
            return 1
        text = text.replace(old, new)
    lines = [line for line in text.splitlines() if not line.startswith("gds ")]
    with open(f"{trial}/trial.toml", "w") as out:
        out.write("\n".join(lines) + "\n")

    released = "\n".join(lines).replace(f'synth = "{trial}/synth/cocoon_rts.v"', f'synth = "{RELEASED_SYNTH}"')
    with open(f"{trial}/released.toml", "w") as out:
        out.write(released + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
