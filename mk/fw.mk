# Firmware image for cpu_subsystem, its size check, and the host build with the fake bus for tests/fw.
FW_BUILD := $(BUILD)/fw
FW_MEMORY_BYTES := 65536
FW_SOURCES := fw/main.c fw/beam.c fw/net.c fw/flash.c fw/crc32.c fw/fit/fit.c
FW_HEADERS := fw/firmware.h fw/platform.h fw/registers.h fw/fit/fit.h
FW_CFLAGS := -std=c99 -O2 -Wall -Wextra -Werror -ffp-contract=off -Ifw
FW_RV32_FLAGS := -march=rv32im -mabi=ilp32 --specs=picolibc.specs -ffreestanding

.PHONY: firmware fw-host fw-test
test: fw-test

# Each object keeps its stack usage and call graph for the stack figure of fw/size_check.py
firmware: $(FW_SOURCES) $(FW_HEADERS) fw/crt0.S fw/firmware.ld fw/size_check.py
	rm -rf $(FW_BUILD)/objects
	mkdir -p $(FW_BUILD)/objects
	for source in $(FW_SOURCES); do \
		$(RISCV_PREFIX)gcc $(FW_CFLAGS) $(FW_RV32_FLAGS) -fstack-usage -fcallgraph-info=su -c \
			-o $(FW_BUILD)/objects/$$(basename $$source .c).o $$source || exit 1; \
	done
	$(RISCV_PREFIX)gcc $(FW_RV32_FLAGS) -c -o $(FW_BUILD)/objects/crt0.o fw/crt0.S
	$(RISCV_PREFIX)gcc $(FW_RV32_FLAGS) -nostartfiles -T fw/firmware.ld -Wl,--defsym=MEMORY_BYTES=$(FW_MEMORY_BYTES) \
		-Wl,--no-warn-rwx-segments -Wl,-Map=$(FW_BUILD)/firmware.map -o $(FW_BUILD)/firmware.elf \
		$(FW_BUILD)/objects/crt0.o $(addprefix $(FW_BUILD)/objects/,$(notdir $(FW_SOURCES:.c=.o))) -lgcc
	$(RISCV_PREFIX)objcopy -O binary -j .text -j .rodata -j .data $(FW_BUILD)/firmware.elf $(FW_BUILD)/firmware.bin
	$(RISCV_PREFIX)size -A $(FW_BUILD)/firmware.elf > $(FW_BUILD)/size.txt
	$(RISCV_PREFIX)objdump -d $(FW_BUILD)/firmware.elf > $(FW_BUILD)/firmware.dis
	$(PYTHON) fw/size_check.py --size $(FW_BUILD)/size.txt --objects $(FW_BUILD)/objects \
		--disassembly $(FW_BUILD)/firmware.dis --memory $(FW_MEMORY_BYTES) --image $(FW_BUILD)/firmware.bin \
		--hex $(FW_BUILD)/firmware.hex --report $(FW_BUILD)/size_report.txt

# Host build: the firmware against tests/fw/fake_bus.c, loaded by the tests through ctypes
fw-host: $(FW_SOURCES) $(FW_HEADERS) tests/fw/fake_bus.c tests/fw/fake_bus.h
	mkdir -p $(FW_BUILD)/host
	gcc $(FW_CFLAGS) -DFW_HOST -fPIC -shared -o $(FW_BUILD)/host/libfake.so tests/fw/fake_bus.c
	gcc $(FW_CFLAGS) -DFW_HOST -DMIN_INTEGRATION_FRAMES=1024u -fPIC -shared -o $(FW_BUILD)/host/libfirmware.so \
		$(FW_SOURCES) \
		-Wl,--unresolved-symbols=ignore-all

fw-test: firmware fw-host fit-lib
	$(PYTHON) -m pytest -q tests/fw
