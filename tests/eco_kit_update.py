#!/usr/bin/env python3
# ============================================================================
# eco_kit_update.py : kit update stops on a missing banned cell
# ============================================================================

import argparse
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import kit_update  # noqa: E402

MISSING = "MAJIxp5_ASAP7_75t_L"


# A copy of the kit whose LVT LEF lacks one banned cell, the rest linked
def damaged_kit(kit, folder):
    for entry in os.listdir(kit):
        if entry != "lef":
            os.symlink(os.path.join(kit, entry), os.path.join(folder, entry))
    os.mkdir(os.path.join(folder, "lef"))
    for entry in os.listdir(os.path.join(kit, "lef")):
        source = os.path.join(kit, "lef", entry)
        target = os.path.join(folder, "lef", entry)
        if entry == kit_update.CELL_LEF.format(vt="L"):
            kit_update.filter_lef(source, target, {MISSING})
        else:
            os.symlink(source, target)


def main():
    parser = argparse.ArgumentParser(description="Check that the kit update refuses a kit without a banned cell.")
    parser.add_argument("--kit", required=True, help="installed ASAP7 platform folder")
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        kit = os.path.join(folder, "kit")
        os.mkdir(kit)
        damaged_kit(arguments.kit, kit)
        try:
            kit_update.update(kit, os.path.join(folder, "out"))
        except kit_update.UpdateError as error:
            if f"{MISSING} (LEF)" in str(error):
                print(f"eco_kit_update: refused as it must: {error}")
                return 0
            print(f"eco_kit_update: FAIL, refused for another reason: {error}")
            return 1
    print(f"eco_kit_update: FAIL, a kit without {MISSING} was taken")
    return 1


if __name__ == "__main__":
    sys.exit(main())
