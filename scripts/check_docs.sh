#!/bin/bash
# Document parse check
set -euo pipefail
cd "$(dirname "$0")/.."

failed=0
for page in doc/*.rst runs/*.rst tools/README.rst; do
  # Sphinx's toctree is unknown to plain docutils, so the index is read without it
  if sed 's/^\.\. toctree::/.. comment toctree::/' "$page" | python3 -m docutils --halt=warning - /dev/null 2> build/docs-check.log; then
    echo "docs: $page parses"
  else
    echo "docs: $page FAILS"
    cat build/docs-check.log
    failed=1
  fi
done
exit $failed
