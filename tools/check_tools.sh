#!/bin/sh
# Installed tools

status=0
for tool in gatesyn laypnr eqcheck poppy signoff verilator openroad; do
  if command -v "$tool" > /dev/null; then
    echo "tools: $tool found"
  else
    echo "tools: FAIL, $tool is not installed"
    status=1
  fi
done
exit $status
