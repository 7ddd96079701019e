# Deliberate test bug: one file of the hand-off set, named on the command line, is missing from the views folder.
import os
import sys

if len(sys.argv) != 2:
    raise SystemExit("usage: views_file_removed.py FILE")
path = os.path.join(os.environ.get("VIEWS_DIR", "build/flow/views"), sys.argv[1])
if not os.path.isfile(path):
    raise SystemExit(f"{path} not found, so it cannot be removed")
os.remove(path)
