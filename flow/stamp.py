#!/usr/bin/env python3

import hashlib
import sys
from pathlib import Path

stamp, *items = sys.argv[1:]
digest = hashlib.sha256()
for item in items:
    digest.update(item.encode())
    if "=" not in item:
        digest.update(Path(item).read_bytes())

stamp = Path(stamp)
text = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
