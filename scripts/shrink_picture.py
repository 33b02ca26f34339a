#!/usr/bin/env python3
# Layout picture reduction

import sys

from PIL import Image

# Read the full-size picture and the target width
source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 560

# Scale down with filtering, so that the placed cells show as texture
picture = Image.open(source).convert("RGB")
height = round(picture.height * width / picture.width)
picture = picture.resize((width, height), Image.LANCZOS)

# Keep 64 colours, which keeps the file small for the repository
picture.quantize(colors=64).save(target, optimize=True)
print(f"wrote {target}: {width} x {height}")
