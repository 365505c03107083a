#!/usr/bin/env python3
# ============================================================================
# check_docs.py   every document parses without a docutils warning
# ============================================================================
import io
import sys
from pathlib import Path

try:
    from docutils.core import publish_doctree
except ImportError:
    raise SystemExit("check_docs: docutils is not installed")

failures = 0
paths = sorted(Path("doc").rglob("*.rst")) + sorted(Path("runs").rglob("*.rst"))
if not paths:
    raise SystemExit("check_docs: no documents found")
for path in paths:
    messages = io.StringIO()
    publish_doctree(path.read_text(), source_path=str(path),
                    settings_overrides={"warning_stream": messages, "report_level": 2, "halt_level": 5,
                                        "file_insertion_enabled": False})
    text = messages.getvalue().strip()
    if text:
        failures += 1
        print(text)
print(f"check_docs: {len(paths) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
