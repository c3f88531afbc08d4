#!/usr/bin/env bash
# Tool check and package install
set -euo pipefail

# install Debian packages that the checks use and the image may lack
packages=()
command -v python3 >/dev/null || packages+=(python3)
command -v make >/dev/null || packages+=(make)
command -v patch >/dev/null || packages+=(patch)
command -v git >/dev/null || packages+=(git)
if [ "${#packages[@]}" -gt 0 ]; then
  echo "install: apt-get install ${packages[*]}"
  apt-get update -qq
  DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

# stop at once when a tool of the image is missing
missing=0
for tool in signoff verilator yosys openroad $(cat tools/commands.txt); do
  if command -v "$tool" >/dev/null; then
    echo "install: found $tool"
  else
    echo "install: MISSING $tool"
    missing=1
  fi
done
exit "$missing"
