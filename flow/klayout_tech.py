# ------------------------------------------------------------------------------
# klayout_tech.py
# Run-time KLayout technology with absolute LEF paths
# ------------------------------------------------------------------------------

# Run as: python3 flow/klayout_tech.py OUT.lyt LEF...
#
# The platform's technology names its LEFs relative to the DEF's folder, and
# a DEF streamed from elsewhere loses its vias with warnings only, so the
# stream step reads a copy that names every LEF by its full path.

import os
import re
import sys

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
out_file, lefs = sys.argv[1], sys.argv[2:]

with open(os.path.join(platform, "KLayout", "asap7.lyt")) as source:
    text = source.read()
entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda match: entries, text, count=1, flags=re.S)
if count != 1:
    sys.exit("no lef-files entry in the platform's technology")
text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{platform}/KLayout/</base-path>", text)

with open(out_file, "w") as target:
    target.write(text)
