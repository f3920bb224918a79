#!/bin/bash
set -euo pipefail
elf=$1
memory_bytes=$2
base=${elf%.elf}

riscv64-unknown-elf-objcopy -O binary "$elf" "$base.bin"
size=$(stat -c %s "$base.bin")
if [ "$size" -gt "$memory_bytes" ]; then
  echo "build_image.sh: $elf has $size bytes, more than $memory_bytes" >&2
  exit 1
fi
truncate -s "$memory_bytes" "$base.bin"
# od prints host-order words, which is little-endian here as on the core
od -An -v -tx4 -w4 "$base.bin" | tr -d ' ' > "$base.hex"
rm "$base.bin"

symbols=$(riscv64-unknown-elf-nm "$elf")
value() {
  local hex
  hex=$(awk -v name="$1" '$3 == name { print $1 }' <<< "$symbols")
  if [ -z "$hex" ]; then
    echo "build_image.sh: $elf has no symbol $1" >&2
    exit 1
  fi
  printf '%d' "0x$hex"
}
cause=$(value expected_cause)
fault_pc=$(value fault_here)
end_pc=$(value test_end)
begin=$(value begin_signature)
end=$(value end_signature)
echo "expected_cause=$cause expected_pc=$fault_pc end_pc=$end_pc signature_words=$(((end - begin) / 4))" \
  > "$base.args"
