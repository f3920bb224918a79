OUTPUT_ARCH(riscv)
ENTRY(_start)

/* MEMORY_BYTES comes from the command line (--defsym=MEMORY_BYTES=...) */
SECTIONS
{
  . = 0;
  .text : {
    *(.text.start)
    *(.text .text.*)
  }

  .data ALIGN(16) : {
    *(.rodata .rodata.*)
    *(.data .data.* .sdata .sdata.*)
  }

  .signature ALIGN(16) : {
    begin_signature = .;
    *(.signature)
    end_signature = .;
  }

  .bss ALIGN(16) (NOLOAD) : {
    *(.bss .bss.* .sbss .sbss.* COMMON)
  }

  memory_end = MEMORY_BYTES;
  stack_top = MEMORY_BYTES;
  ASSERT(. <= MEMORY_BYTES - 1024, "the test image leaves no room for the stack")
}
