# Deliberate test bug: release 1.2's hand-off shift constraints hold scan_en at 1 again, so that they leave the scan
# enable untimed.
import os

path = os.path.join(os.environ.get("VIEWS_DIR", "build/pause/views"), "acacia_mpr_shift.sdc")
if not os.path.isfile(path):
    raise SystemExit(f"{path} not found, so scan_en cannot be held in it")
with open(path, "a") as sdc:
    sdc.write("set_case_analysis 1 [get_ports {scan_en}]\n")
