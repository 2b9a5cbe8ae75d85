#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_tools.sh : the flow's tools on the path
# ----------------------------------------------------------------------------

missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; missing=1; }
done
exit $missing
