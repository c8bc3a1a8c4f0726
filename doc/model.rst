Keelson-MCU reference model
===========================

The reference model is an instruction-set simulator of Keelson-MCU written in Python
(standard library only). It executes RV32EM with Zicsr in machine mode, with the traps,
CSRs, memory map and registers of the Keelson-MCU interface note, and it holds IMEM and
DMEM as 39-bit words with their check bits. The testbench does not run it. We run it once
per test program, when the program is built, and commit what it computes next to the
program as the expected signature.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/keelson_iss.py``
     - The simulator (class ``Machine``); run alone it executes one flash image
   * - ``model/keelson_ecc.py``
     - Check bits and decoding of the memory code and the bus code, with a small command
   * - ``model/build_images.py``
     - Assembles ``tests/cases/*.S``, writes each flash image and expected signature
   * - ``model/link.ld``
     - Places ``.text``, ``.rodata`` and ``.data`` in IMEM from address 0
   * - ``model/test_iss.py``
     - Self-test of the simulator and the check bits

Building the programs
---------------------

Each ``tests/cases/<name>.S`` is assembled with the GNU binutils of the Debian package
``binutils-riscv64-linux-gnu``::

  riscv64-linux-gnu-as -march=rv32em_zicsr -mabi=ilp32e
  riscv64-linux-gnu-ld -m elf32lriscv --no-relax -T model/link.ld
  riscv64-linux-gnu-objcopy -O binary

The source goes to the assembler as it is, without the C preprocessor, so constants are
written with ``.equ`` and repeated code with ``.macro``. The image must fit IMEM (at most
2,048 words). Execution starts at address 0, which holds the first instruction of ``.text.init``, or
of ``.text`` when there is no ``.text.init``.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``python3 model/build_images.py``
     - Rebuild every program into ``tests/cases``, scratch files in ``build/model``
   * - ``python3 model/build_images.py smoke``
     - Rebuild the named programs only
   * - ``python3 model/build_images.py --check``
     - Rebuild into a temporary folder and fail if a committed file differs
   * - ``python3 model/test_iss.py``
     - Run the self-test
   * - ``python3 model/keelson_iss.py tests/cases/smoke.hex``
     - Run one flash image and print the signature (without model lines or PROM image)

Both ``build_images.py`` and ``test_iss.py`` close with a line ``N passed, N failed``
and exit non-zero on any failure, including a program that does not assemble, a model
run that ends with the fail marker, and a model run that finds no end marker within
20 million instructions.

Program conventions
-------------------

A program reports through the SRAM on the external bus. It stores its results as words
at 0x3000_0000 + 4 i (the signature) and then stores the end marker to 0x301F_FFFC:
0x600D_600D when its own checks passed, 0xBAD0_BAD0 when they failed. The model stops at
the first word store of either marker to that address. The signature holds the words
from 0x3000_0000 up to the highest word written below 0x3000_1000, so a program can use
the SRAM above 0x3000_1000 as scratch space without lengthening it. A word that is never
written reads as zero, because the testbench's memories return the zero codeword
(data 0, check bits 0) for a halfword that was never written.

A program can describe what the testbench drives with lines of this form anywhere in its
source. The assembler takes them as comments, and ``#`` and ``model:`` must be separate
words.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning for the model
   * - ``# model: uart0_rx 48 65 6c``
     - Bytes (hex) that arrive at UART0 in this order (``uart1_rx`` for UART1)
   * - ``# model: uart0_loopback``
     - ``uart0_tx`` is wired to ``uart0_rx`` (``uart1_loopback`` for UART1)
   * - ``# model: gpio_in 0x01f``
     - Levels of the GPIO pads that the chip does not drive (default 0, the board's
       pull-downs)

A file ``tests/cases/<name>.prom.hex``, when present, gives the PROM contents. It has
one halfword per line as 22 bits in hex, check bits in 21:16 and data in 15:0, starting
at halfword 0, with ``@<hex>`` lines to set the halfword address and ``//`` comments.
``python3 model/keelson_ecc.py prom WORD...`` prints such lines with valid check bits.

Output files
------------

``<name>.hex`` is the flash image of the interface note's SPI boot section: magic
0x4B45_4C53, length N, the N image words and the checksum. Its first line is a comment
naming the generator and the source, and every further line holds one byte in flash
order (two hex digits, words little-endian), ready for ``$readmemh``.

``<name>.expect.hex`` starts with comment lines (``//``) that give the generator, the end
marker, the number of signature words, the bytes each UART sent when it sent any
(``??`` for a byte that depends on timing) and the number of watchdog resets when there
were any. Then follows one line per signature word, eight hex digits, or ``xxxxxxxx``
when the word depends on timing or on state the model cannot know. The testbench
compares each word that is not ``xxxxxxxx``.

Unknown values
--------------

The model runs on an estimate of time, so every value that depends on time is marked
unknown, and the mark follows the value through registers, memory and the CSRs. An
operation with an unknown operand gives an unknown result. A store of an unknown value
marks the bytes it writes, and a word of the signature is ``xxxxxxxx`` when any of its
bytes is marked.

.. list-table::
   :header-rows: 1

   * - Source
     - Marked unknown
   * - ``mcycle``, ``cycle`` and their upper halves
     - Always
   * - ``minstret``, ``instret`` and their upper halves
     - After an interrupt, an imprecise trap or a branch on an unknown value
   * - TIMER_COUNT
     - Once the timer has counted since the last write of the count
   * - WDOG_COUNT
     - After WDOG_RELOAD is written or the watchdog is enabled
   * - ``mip``
     - While the timer runs, a UART interrupt is enabled, or a GPIO edge may be in flight
   * - ``mepc`` after an interrupt
     - Always, because the instruction that is interrupted depends on timing
   * - UART_STATUS
     - Within one frame of a transmission, and whenever a receive script or loopback is
       set
   * - UART_DATA read while RX_VALID is clear
     - When a receive script or loopback is set
   * - GPIO_IN and GPIO_IRQ_PENDING
     - Within 24 cycles of a write of GPIO_OUT or GPIO_OE
   * - IMEM and DMEM counts
     - While a word with a non-zero syndrome can meet the scrubber, or (IMEM) lies within
       32 bytes after a branch, jump or trap, where the fetch unit may read it without
       executing it
   * - ERROR_ADDR
     - After an uncorrectable halfword on the bus, after an uncorrectable word met by a
       load that is not word-aligned, and when the fetch unit may read an uncorrectable
       IMEM word without executing it
   * - ``mtval`` after an illegal instruction, ``ecall``, ``ebreak`` or interrupt
     - Always, because the interface note leaves its value open
   * - ``mvendorid``, ``marchid``
     - Always, for the same reason
   * - x1 to x15, ``mscratch``, ``mepc``, ``mcause``, ``mtval``, ``mie``, ``mstatus.MPIE``
     - From reset until written

The marks follow data only. A branch on an unknown value is taken as the model's
estimate says, and ``build_images.py`` lists every such branch. A program must therefore
not store a value that counts loop iterations while it waits for an interrupt, a timer,
a UART frame or the watchdog.

Time estimate
-------------

The model charges one cycle per instruction, five for a taken branch or jump, 8 for MUL,
33 for DIV and REM, two more for a sub-word store to IMEM or DMEM, two more for a peripheral
register access, five for a trap or ``mret``, and 3 x (3 + W) cycles for each halfword
bus cycle. The prescaler ticks every PRESCALE + 1 of these cycles. WFI advances time to
the next event that can set a bit of ``mip``, and the run fails when there is none.

What the model leaves out
-------------------------

* Cycle timing, the pipeline and the instruction buffer. A store to IMEM is seen by the
  very next fetch, with or without ``fence.i``.
* The scrubber. Its reads and write-backs are not modeled, so the counts that it could
  change are marked unknown (see above).
* Upsets and the copies. The disagreement counters, PIN_FAULTS (reads 0), the memory pin
  fault interrupt, the ring, the TAP, BIST and scan have no model.
* ECC errors other than those made through ECC_INJECT or a PROM image. Errors are not
  events in time.
* Resets other than the watchdog. The watchdog reset clears the clk domain, zero-fills
  IMEM and DMEM and boots the same image again, and the SRAM keeps its contents. A board
  ``rst_n`` during a run, a failed boot and the testbench's command mailbox at
  0x301F_FFF8 are not modeled.
* UART framing errors, and overruns of the receive script. A scripted byte arrives one
  frame after the previous one was read, so the script never overruns the receiver.
  A byte written while TX_READY is low is still sent, with a note in the build output.
* Where an uncorrectable load meets the two instructions behind it, the model replays
  them for their memory accesses only, and stops at an instruction that reads the
  load's destination, a MUL or DIV, a control transfer or a CSR access, and after an
  access that holds M1 (bus, peripheral, sub-word store to IMEM or DMEM).

Check bits
----------

``model/keelson_ecc.py`` implements the two codes of the interface note's section on
memory words and check bits. ``mem_check_bits(data, word_address, address_bits)`` and
``bus_check_bits(halfword)`` return the check bits, ``mem_decode`` and ``bus_decode``
the outcome of a read. From the command line::

  $ python3 model/keelson_ecc.py bus 0xbeef
  data 0xbeef check 0x2c
  $ python3 model/keelson_ecc.py mem 0x1004 0xdeadbeef
  address 0x00001004 data 0xdeadbeef check 0x36
  $ python3 model/keelson_ecc.py prom 0x12345678
  2d5678
  311234

The address given to ``mem`` selects IMEM (11 address bits) or DMEM (10 address bits).
