ENTRY(_start)

MEMORY
{
  ram (rwx) : ORIGIN = 0x00000000, LENGTH = MEMORY_BYTES
}

SECTIONS
{
  .text : {
    *(.text.start)
    *(.text .text.*)
  } > ram

  .rodata : ALIGN(4) {
    *(.rodata .rodata.* .srodata .srodata.*)
  } > ram

  /* The RAM is loaded only at configuration, so a cpu_rst would restart with whatever values a data
     section had reached. Initialized variables are therefore not allowed. */
  .data : ALIGN(4) {
    *(.data .data.* .sdata .sdata.*)
  } > ram
  ASSERT(SIZEOF(.data) == 0, "initialized variables would not be restored by cpu_rst")

  .bss (NOLOAD) : ALIGN(4) {
    __bss_start = .;
    *(.bss .bss.* .sbss .sbss.* COMMON)
    . = ALIGN(4);
    __bss_end = .;
  } > ram

  /* kept through cpu_rst, zero after configuration */
  .noinit (NOLOAD) : ALIGN(4) {
    *(.noinit .noinit.*)
  } > ram

  __stack_bottom = ALIGN(4);
  __stack_top = ORIGIN(ram) + LENGTH(ram);
}
