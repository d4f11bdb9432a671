#!/usr/bin/env python3

import hashlib
import sys
from pathlib import Path

stamp, *items = sys.argv[1:]
digest = hashlib.sha256()
# a file counts by its name and content, not its folder, so that a copied flow folder stays current
for item in items:
    if "=" in item:
        digest.update(item.encode())
    else:
        digest.update(Path(item).name.encode())
        digest.update(Path(item).read_bytes())

# settings in plain text after the digest, so that a stamp shows the thread count that built its stage
stamp = Path(stamp)
text = digest.hexdigest() + "\n" + "".join(f"{item}\n" for item in items if "=" in item)
if not stamp.exists() or stamp.read_text().split("\n")[0] != digest.hexdigest():
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
