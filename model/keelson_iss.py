#!/usr/bin/env python3
import argparse
import sys

import keelson_ecc as ecc

MASK32 = 0xFFFF_FFFF

# MEMORY MAP

IMEM_BASE, IMEM_SIZE = 0x0000_0000, 0x2000
DMEM_BASE, DMEM_SIZE = 0x1000_0000, 0x1000
PROM_BASE, SRAM_BASE, XBUS_SIZE = 0x2000_0000, 0x3000_0000, 0x20_0000
PERIPH_BASE, PERIPH_SIZE = 0x4000_0000, 0x800

SIGNATURE_BASE = 0x3000_0000
SIGNATURE_LIMIT = 0x3000_1000
END_ADDRESS = 0x301F_FFFC
COMMAND_ADDRESS = 0x301F_FFF8
END_PASS = 0x600D_600D
END_FAIL = 0xBAD0_BAD0

FLASH_MAGIC = 0x4B45_4C53
SYS_ID = 0x4B45_4C31

# TRAP CAUSES

MISALIGNED_FETCH = 0
FETCH_FAULT = 1
ILLEGAL = 2
BREAKPOINT = 3
MISALIGNED_LOAD = 4
LOAD_FAULT = 5
MISALIGNED_STORE = 6
STORE_FAULT = 7
ECALL = 11
IRQ_TIMER = 7
IRQ_EXTERNAL = 11
IRQ_PIN_FAULT = 16
INTERRUPT = 0x8000_0000

# CSR ADDRESSES

CSR_MSTATUS = 0x300
CSR_MISA = 0x301
CSR_MIE = 0x304
CSR_MTVEC = 0x305
CSR_MSCRATCH = 0x340
CSR_MEPC = 0x341
CSR_MCAUSE = 0x342
CSR_MTVAL = 0x343
CSR_MIP = 0x344
CSR_MCYCLE = 0xB00
CSR_MINSTRET = 0xB02
CSR_MCYCLEH = 0xB80
CSR_MINSTRETH = 0xB82
CSR_CYCLE = 0xC00
CSR_INSTRET = 0xC02
CSR_CYCLEH = 0xC80
CSR_INSTRETH = 0xC82
CSR_MVENDORID = 0xF11
CSR_MARCHID = 0xF12
CSR_MIMPID = 0xF13
CSR_MHARTID = 0xF14

MISA_VALUE = 0x4000_1010
MIE_MASK = 1 << IRQ_TIMER | 1 << IRQ_EXTERNAL | 1 << IRQ_PIN_FAULT

# Cycles per event, used only to place timer ticks, UART frames and wake-ups.
COST_TAKEN = 5
COST_MUL = 8
COST_DIV = 33
COST_RMW = 2
COST_PERIPH = 2
COST_TRAP = 5

# Reads and edges within this many cycles of a GPIO write are marked unknown.
GPIO_DELAY = 9
GPIO_WINDOW = 24

# Words past a control transfer that the fetch unit may already have read.
FETCH_AHEAD_BYTES = 32


class ModelError(Exception):
    pass


class Trap(Exception):
    def __init__(self, cause, tval=0, tval_unknown=False, imprecise=False):
        super().__init__("trap %d" % cause)
        self.cause = cause
        self.tval = tval & MASK32
        self.tval_unknown = tval_unknown
        self.imprecise = imprecise


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(count):
    return min(count + 1, 0xFFFF)


# ON-CHIP ECC MEMORY

class EccMemory:
    def __init__(self, name, base, words, address_bits):
        self.name = name
        self.base = base
        self.words = words
        self.address_bits = address_bits
        self.zero_fill()

    def zero_fill(self):
        self.data = [0] * self.words
        self.check = [ecc.mem_check_bits(0, index, self.address_bits) for index in range(self.words)]
        self.unknown = [0] * self.words                 # byte mask of unknown bytes
        self.bad = set()                                # words with a non-zero syndrome
        self.corrected = 0
        self.double = 0
        self.counts_unknown = False

    def write(self, index, data, unknown, inject=0):
        self.data[index] = data
        self.check[index] = ecc.mem_check_bits(data, index, self.address_bits) ^ inject
        self.unknown[index] = unknown
        if inject:
            self.bad.add(index)
        else:
            self.bad.discard(index)

    def read(self, index):
        if index not in self.bad:
            return ecc.GOOD, self.data[index], self.unknown[index]
        outcome, data = ecc.mem_decode(self.data[index], self.check[index], index, self.address_bits)
        if outcome == ecc.CORRECTED:
            self.corrected = saturate(self.corrected)
        elif outcome == ecc.UNCORRECTABLE:
            self.double = saturate(self.double)
        return outcome, data, self.unknown[index]

    def bad_between(self, first, last):
        return [index for index in self.bad if first <= index <= last]


# EXTERNAL MEMORY

class BusMemory:
    # A halfword never written reads as the zero codeword, as the testbench's memories do.
    def __init__(self, name):
        self.name = name
        self.halfwords = {}                             # index -> [data, check, unknown byte mask]

    def load_image(self, entries):
        for index, value in entries:
            self.halfwords[index] = [value & 0xFFFF, value >> 16 & 0x3F, 0]

    def read(self, index):
        return self.halfwords.get(index, [0, 0, 0])

    def write(self, index, data, unknown):
        self.halfwords[index] = [data & 0xFFFF, ecc.bus_check_bits(data & 0xFFFF), unknown]


# UART

class Uart:
    def __init__(self, name, script, loopback):
        self.name = name
        self.script = list(script)
        self.loopback = loopback
        self.output = []
        self.rx_pending = list(script)                  # the testbench does not restart on a reset
        self.reset()

    def reset(self):
        self.divisor = 38
        self.irq_enable = 0
        self.rx_data = 0
        self.rx_valid = False
        self.rx_overrun = False
        self.rx_frame = False
        self.rx_arrivals = []                           # (cycle, byte) from the loopback
        self.rx_schedule = None
        self.tx_busy_until = 0
        self.tx_unknown_until = 0

    def frame_cycles(self):
        return 30 * max(self.divisor, 4)

    def active(self):
        return bool(self.script) or self.loopback

    def start(self, now):
        if self.rx_pending:
            self.rx_schedule = now + self.frame_cycles()

    def update(self, now):
        if self.rx_schedule is not None and self.rx_schedule <= now:
            self.arrive(self.rx_pending.pop(0))
            self.rx_schedule = None
        while self.rx_arrivals and self.rx_arrivals[0][0] <= now:
            self.arrive(self.rx_arrivals.pop(0)[1])

    def arrive(self, byte):
        if self.rx_valid:
            self.rx_overrun = True
        else:
            self.rx_data = byte
            self.rx_valid = True

    def next_event(self, now):
        times = []
        if self.rx_schedule is not None:
            times.append(self.rx_schedule)
        if self.rx_arrivals:
            times.append(self.rx_arrivals[0][0])
        if self.irq_enable & 2 and self.tx_busy_until > now:
            times.append(self.tx_busy_until - self.frame_cycles())
        return min(times) if times else None

    def tx_ready(self, now):
        return now >= self.tx_busy_until - self.frame_cycles()

    def irq(self, now):
        return bool(self.irq_enable & 1 and self.rx_valid or self.irq_enable & 2 and self.tx_ready(now))

    def read_data(self, now):
        unknown = self.active() and not self.rx_valid
        value = self.rx_data
        if self.rx_valid:
            self.rx_valid = False
            if self.rx_pending and self.rx_schedule is None:
                self.rx_schedule = now + self.frame_cycles()
        return value, unknown

    def read_status(self, now):
        value = (self.tx_ready(now) | (now >= self.tx_busy_until) << 1 | self.rx_valid << 2
                 | self.rx_overrun << 3 | self.rx_frame << 4)
        # TX flags are exact only well away from a frame edge, RX flags depend on
        # when the testbench drives the receiver.
        unknown = now < self.tx_unknown_until or self.active()
        return value, unknown

    def write_data(self, now, value, unknown, warnings):
        if not self.tx_ready(now):
            warnings.add("%s: byte written while TX_READY may be low" % self.name)
        self.output.append(None if unknown else value & 0xFF)
        self.tx_busy_until = max(now, self.tx_busy_until) + self.frame_cycles()
        self.tx_unknown_until = self.tx_busy_until + self.frame_cycles()
        if self.loopback:
            self.rx_arrivals.append((self.tx_busy_until, value & 0xFF))


# MACHINE

class Machine:
    def __init__(self, flash, rx0=(), rx1=(), loopback0=False, loopback1=False, gpio_in=0,
                 prom=()):
        self.flash = bytes(flash)
        self.uarts = [Uart("uart0", rx0, loopback0), Uart("uart1", rx1, loopback1)]
        self.gpio_drive = gpio_in & 0x1FF               # board levels of undriven pads
        self.prom = BusMemory("PROM")
        self.prom.load_image(prom)
        self.sram = BusMemory("SRAM")
        self.imem = EccMemory("IMEM", IMEM_BASE, 2048, 11)
        self.dmem = EccMemory("DMEM", DMEM_BASE, 1024, 10)
        self.now = 0
        self.retired = 0
        self.resets = 0
        self.finished = None
        self.warnings = set()
        self.unknown_branches = set()
        self.shadow_mode = False
        self.shadow_region = None
        self.reset_domain(cause=1)

    # RESET AND BOOT

    def reset_domain(self, cause):
        self.x = [0] * 16
        self.xu = [False] + [True] * 15                 # register file is not reset
        self.pc = 0
        self.mstatus_mie = 0
        self.mstatus_mpie = 0
        self.mie_bit_unknown = False
        self.mpie_bit_unknown = True                    # MPIE has no reset value
        self.mie = 0
        self.mie_unknown = True
        self.mtvec = 0
        self.csr = {CSR_MSCRATCH: 0, CSR_MEPC: 0, CSR_MCAUSE: 0, CSR_MTVAL: 0}
        self.csr_unknown = {CSR_MSCRATCH: True, CSR_MEPC: True, CSR_MCAUSE: True, CSR_MTVAL: True}
        self.mip_pin_fault = 0
        self.mcycle_base = self.now
        self.instret_base = self.retired
        self.instret_unknown = False

        self.reset_cause = cause
        self.prescale = 132
        self.prescale_phase = 0
        self.timer_count = 0
        self.timer_compare = MASK32
        self.timer_enable = False
        self.timer_unknown = False
        self.timer_compare_unknown = False
        self.wdog_enable = False
        self.wdog_reload = 0xFF_FFFF
        self.wdog_count = 0xFF_FFFF
        self.wdog_expired = False
        self.wdog_count_unknown = False
        for uart in self.uarts:
            uart.reset()
        self.gpio_out = 0
        self.gpio_oe = 0
        self.gpio_irq_enable = 0
        self.gpio_pending = 0
        self.gpio_events = []                           # (cycle, new pad value)
        self.gpio_sync = self.gpio_pad_value()
        self.gpio_unknown_until = 0
        self.scrub_k = 12
        self.scrub_enable = True
        self.ecc_inject = 0
        self.error_addr = 0
        self.error_addr_unknown = False
        self.xbus_wait = 0xFF
        self.xbus_corrected = 0
        self.xbus_double = 0
        self.imem.zero_fill()
        self.dmem.zero_fill()
        self.boot()
        for uart in self.uarts:
            uart.start(self.now)

    def boot(self):
        def word(index):
            return int.from_bytes(self.flash[4 * index:4 * index + 4], "little")

        if len(self.flash) < 12 or word(0) != FLASH_MAGIC:
            raise ModelError("flash image has no magic word")
        length = word(1)
        if not 1 <= length <= 2048 or len(self.flash) < 4 * (length + 3):
            raise ModelError("flash image length %d is out of range" % length)
        image = [word(2 + index) for index in range(length)]
        if (sum(image) + word(length + 2)) & MASK32:
            raise ModelError("flash image checksum is wrong")
        for index, value in enumerate(image):
            self.imem.write(index, value, 0)
        self.boot_words = length

    # TIME

    def advance(self, cycles):
        period = self.prescale + 1
        total = self.prescale_phase + cycles
        ticks = total // period
        self.prescale_phase = total % period
        self.now += cycles
        if ticks:
            if self.timer_enable:
                self.timer_count = (self.timer_count + ticks) & MASK32
                self.timer_unknown = True
            if self.wdog_enable:
                if ticks >= self.wdog_count:
                    self.wdog_count = 0
                    self.wdog_expired = True
                else:
                    self.wdog_count -= ticks
        for uart in self.uarts:
            uart.update(self.now)
        while self.gpio_events and self.gpio_events[0][0] <= self.now:
            self.gpio_sample(self.gpio_events.pop(0)[1])

    def cycles_to_ticks(self, ticks):
        period = self.prescale + 1
        return max(1, ticks * period - self.prescale_phase)

    def next_event(self):
        times = []
        if self.timer_enable and self.timer_count < self.timer_compare:
            times.append(self.now + self.cycles_to_ticks(self.timer_compare - self.timer_count))
        if self.wdog_enable:
            times.append(self.now + self.cycles_to_ticks(self.wdog_count))
        for uart in self.uarts:
            event = uart.next_event(self.now)
            if event is not None:
                times.append(max(event, self.now + 1))
        if self.gpio_events:
            times.append(max(self.gpio_events[0][0], self.now + 1))
        return min(times) if times else None

    # INTERRUPTS

    def mip(self):
        value = self.mip_pin_fault << IRQ_PIN_FAULT
        if self.timer_enable and self.timer_count >= self.timer_compare:
            value |= 1 << IRQ_TIMER
        if (self.uarts[0].irq(self.now) or self.uarts[1].irq(self.now)
                or self.gpio_pending & self.gpio_irq_enable):
            value |= 1 << IRQ_EXTERNAL
        return value

    def mip_unknown(self):
        timer = self.timer_enable and self.timer_unknown or self.timer_compare_unknown
        uart = any(uart.irq_enable and uart.active() or uart.irq_enable & 2 for uart in self.uarts)
        gpio = self.now < self.gpio_unknown_until
        return bool(timer or uart or gpio)

    def pending_interrupt(self):
        pending = self.mip() & self.mie
        for irq in (IRQ_PIN_FAULT, IRQ_EXTERNAL, IRQ_TIMER):
            if pending >> irq & 1:
                return irq
        return None

    # TRAPS

    def take_trap(self, pc, cause, tval, tval_unknown, interrupt=False):
        self.csr[CSR_MEPC] = pc & ~3 & MASK32
        self.csr_unknown[CSR_MEPC] = interrupt          # the point of interruption depends on timing
        self.csr[CSR_MCAUSE] = (INTERRUPT | cause) if interrupt else cause
        self.csr_unknown[CSR_MCAUSE] = False
        self.csr[CSR_MTVAL] = tval
        self.csr_unknown[CSR_MTVAL] = tval_unknown
        self.mstatus_mpie = self.mstatus_mie
        self.mstatus_mie = 0
        self.mpie_bit_unknown = self.mie_bit_unknown
        self.mie_bit_unknown = False
        self.note_transfer(pc)
        self.pc = self.mtvec
        self.advance(COST_TRAP)

    # FETCH

    def note_transfer(self, pc):
        # The fetch unit reads ahead of a branch, jump or trap, and each of those words
        # is checked and counted even when it is never executed.
        if not self.imem.bad or not IMEM_BASE <= pc < IMEM_BASE + IMEM_SIZE:
            return
        first = (pc - IMEM_BASE >> 2) + 1
        ahead = self.imem.bad_between(first, first + FETCH_AHEAD_BYTES // 4 - 1)
        if ahead:
            self.imem.counts_unknown = True
            for index in ahead:
                outcome, _ = ecc.mem_decode(self.imem.data[index], self.imem.check[index], index, 11)
                if outcome == ecc.UNCORRECTABLE:
                    self.error_addr_unknown = True

    def fetch(self, pc):
        if not IMEM_BASE <= pc < IMEM_BASE + IMEM_SIZE:
            raise Trap(FETCH_FAULT, pc)
        outcome, data, unknown = self.imem.read(pc - IMEM_BASE >> 2)
        if outcome == ecc.UNCORRECTABLE:
            self.error_addr = pc
            self.error_addr_unknown = False
            raise Trap(FETCH_FAULT, pc)
        if unknown:
            raise ModelError("fetch of an unknown word at 0x%08x" % pc)
        return data

    # LOADS AND STORES

    def load(self, address, size, unsigned):
        if address & (size - 1):
            raise Trap(MISALIGNED_LOAD, address)
        if IMEM_BASE <= address < IMEM_BASE + IMEM_SIZE:
            word, unknown = self.ecc_load(self.imem, address)
        elif DMEM_BASE <= address < DMEM_BASE + DMEM_SIZE:
            word, unknown = self.ecc_load(self.dmem, address)
        elif PROM_BASE <= address < PROM_BASE + XBUS_SIZE:
            word, unknown = self.bus_load(self.prom, address - PROM_BASE, size, self.xbus_wait & 0xF)
        elif SRAM_BASE <= address < SRAM_BASE + XBUS_SIZE:
            word, unknown = self.bus_load(self.sram, address - SRAM_BASE, size, self.xbus_wait >> 4)
        elif PERIPH_BASE <= address < PERIPH_BASE + PERIPH_SIZE:
            word, unknown = self.periph_read(address & ~3)
            unknown = 0xF if unknown else 0
            self.advance(COST_PERIPH)
        else:
            raise Trap(LOAD_FAULT, address)
        shift = 8 * (address & 3)
        value = word >> shift & ((1 << 8 * size) - 1)
        known = (unknown >> (address & 3)) & ((1 << size) - 1) == 0
        if not unsigned and size < 4:
            value = sign_extend(value, 8 * size) & MASK32
        return value, not known

    def ecc_load(self, memory, address):
        outcome, data, unknown = memory.read(address - memory.base >> 2)
        if outcome == ecc.UNCORRECTABLE:
            self.error_addr = address & ~3
            self.error_addr_unknown = bool(address & 3)
            raise Trap(LOAD_FAULT, address, imprecise=True)
        return data, unknown

    def bus_cycle_cost(self, wait):
        return 3 * (3 + wait)

    def bus_read_halfword(self, memory, index, wait):
        self.advance(self.bus_cycle_cost(wait))
        entry = memory.read(index)
        outcome, data = ecc.bus_decode(entry[0], entry[1])
        if outcome == ecc.CORRECTED:
            self.xbus_corrected = saturate(self.xbus_corrected)
        elif outcome == ecc.UNCORRECTABLE:
            self.xbus_double = saturate(self.xbus_double)
            return data, entry[2], True
        return data, entry[2], False

    def bus_load(self, memory, offset, size, wait):
        first = offset >> 1 & ~1 if size == 4 else offset >> 1
        count = 2 if size == 4 else 1
        word = 0
        unknown = 0
        failed = False
        for step in range(count):
            data, halfword_unknown, bad = self.bus_read_halfword(memory, first + step, wait)
            position = ((first + step) & 1) * 16
            word |= data << position
            unknown |= halfword_unknown << (position // 8)
            failed |= bad
        if failed:
            self.error_addr_unknown = True
            raise Trap(LOAD_FAULT, (PROM_BASE if memory is self.prom else SRAM_BASE) + offset,
                       imprecise=True)
        return word, unknown

    def store(self, address, size, value, unknown):
        if address & (size - 1):
            raise Trap(MISALIGNED_STORE, address)
        byte_unknown = ((1 << size) - 1 if unknown else 0) << (address & 3)
        shift = 8 * (address & 3)
        mask = ((1 << 8 * size) - 1) << shift
        value = (value << shift) & mask
        if IMEM_BASE <= address < IMEM_BASE + IMEM_SIZE:
            self.ecc_store(self.imem, address, size, mask, value, byte_unknown)
        elif DMEM_BASE <= address < DMEM_BASE + DMEM_SIZE:
            self.ecc_store(self.dmem, address, size, mask, value, byte_unknown)
        elif PROM_BASE <= address < PROM_BASE + XBUS_SIZE:
            self.bus_store(self.prom, address - PROM_BASE, size, value, byte_unknown, self.xbus_wait & 0xF)
        elif SRAM_BASE <= address < SRAM_BASE + XBUS_SIZE:
            self.bus_store(self.sram, address - SRAM_BASE, size, value, byte_unknown, self.xbus_wait >> 4)
            if address == END_ADDRESS and size == 4 and not unknown and value in (END_PASS, END_FAIL):
                self.finished = value
            if address == COMMAND_ADDRESS and size == 4:
                self.warnings.add("testbench command 0x%02x written, the model does not act on it"
                                  % (value >> 24))
        elif PERIPH_BASE <= address < PERIPH_BASE + PERIPH_SIZE:
            if size != 4:
                raise Trap(STORE_FAULT, address)
            self.periph_write(address, value, unknown)
            self.advance(COST_PERIPH)
        else:
            raise Trap(STORE_FAULT, address)

    def ecc_store(self, memory, address, size, mask, value, byte_unknown):
        index = address - memory.base >> 2
        inject = 0
        if self.ecc_inject >> 31:
            inject = self.ecc_inject & 0x7F
            self.ecc_inject = inject
        if size == 4:
            memory.write(index, value, byte_unknown, inject)
        else:
            outcome, old, old_unknown = memory.read(index)
            self.advance(COST_RMW)
            if outcome == ecc.UNCORRECTABLE:
                self.warnings.add("%s: partial store into an uncorrectable word" % memory.name)
                raise Trap(STORE_FAULT, address)
            byte_mask = sum(1 << byte for byte in range(4) if mask >> 8 * byte & 0xFF)
            memory.write(index, old & ~mask | value, old_unknown & ~byte_mask | byte_unknown, inject)
        if memory.bad and self.scrub_enable:
            memory.counts_unknown = True

    def bus_store(self, memory, offset, size, value, byte_unknown, wait):
        if size == 4:
            for step in range(2):
                self.advance(self.bus_cycle_cost(wait))
                memory.write((offset >> 1) + step, value >> 16 * step, byte_unknown >> 2 * step & 3)
            return
        index = offset >> 1
        position = 16 * (index & 1)
        halfword = value >> position & 0xFFFF
        halfword_unknown = byte_unknown >> (position // 8) & 3
        if size == 1:
            old, old_unknown, bad = self.bus_read_halfword(memory, index, wait)
            if bad:
                self.warnings.add("%s: byte store into an uncorrectable halfword" % memory.name)
                raise Trap(STORE_FAULT, (PROM_BASE if memory is self.prom else SRAM_BASE) + offset)
            lane = offset & 1
            halfword = old & ~(0xFF << 8 * lane) | halfword
            halfword_unknown = old_unknown & ~(1 << lane) | halfword_unknown
        self.advance(self.bus_cycle_cost(wait))
        memory.write(index, halfword, halfword_unknown)

    # PERIPHERAL REGISTERS

    def periph_read(self, address):
        offset = address - PERIPH_BASE
        block, register = offset & ~0xFF, offset & 0xFF
        now = self.now
        if block == 0x000:
            values = {0x00: SYS_ID, 0x04: self.reset_cause,
                      0x08: 1 | self.boot_words << 16, 0x0C: self.prescale}
            return values.get(register, 0), False
        if block == 0x100:
            if register == 0x00:
                return self.timer_count, self.timer_unknown
            if register == 0x04:
                return self.timer_compare, self.timer_compare_unknown
            if register == 0x08:
                return int(self.timer_enable), False
            return 0, False
        if block == 0x200:
            if register == 0x00:
                return int(self.wdog_enable), False
            if register == 0x04:
                return self.wdog_reload, False
            if register == 0x0C:
                return self.wdog_count, self.wdog_count_unknown
            return 0, False
        if block in (0x300, 0x400):
            uart = self.uarts[block >> 8 == 4]
            uart.update(now)
            if register == 0x00:
                return uart.read_data(now)
            if register == 0x04:
                return uart.read_status(now)
            if register == 0x08:
                return uart.divisor, False
            if register == 0x0C:
                return uart.irq_enable, False
            return 0, False
        if block == 0x500:
            window = now < self.gpio_unknown_until
            if register == 0x00:
                return self.gpio_out, False
            if register == 0x04:
                return self.gpio_oe, False
            if register == 0x08:
                return self.gpio_sync, window
            if register == 0x0C:
                return self.gpio_irq_enable, False
            if register == 0x10:
                return self.gpio_pending, window
            return 0, False
        if block == 0x600:
            values = {0x00: self.scrub_k | self.scrub_enable << 8,
                      0x04: self.imem.corrected, 0x08: self.imem.double,
                      0x0C: self.dmem.corrected, 0x10: self.dmem.double,
                      0x14: self.ecc_inject, 0x18: self.error_addr, 0x1C: 0}
            unknown = {0x04: self.imem.counts_unknown, 0x08: self.imem.counts_unknown,
                       0x0C: self.dmem.counts_unknown, 0x10: self.dmem.counts_unknown,
                       0x18: self.error_addr_unknown}
            return values.get(register, 0), unknown.get(register, False)
        if block == 0x700:
            if register == 0x00:
                return self.xbus_wait, False
            if register == 0x04:
                return self.xbus_corrected, False
            if register == 0x08:
                return self.xbus_double, False
            return 0, False
        return 0, False

    def periph_write(self, address, value, unknown):
        offset = address - PERIPH_BASE
        block, register = offset & ~0xFF, offset & 0xFF
        now = self.now
        if unknown and not (block == 0x100 and register in (0x00, 0x04)) and not (
                block in (0x300, 0x400) and register == 0x00):
            self.warnings.add("peripheral register 0x%08x written with an unknown value" % address)
        if block == 0x000:
            if register == 0x0C:
                self.prescale = value & 0xFFFF
                self.prescale_phase = min(self.prescale_phase, self.prescale)
        elif block == 0x100:
            if register == 0x00:
                self.timer_count = value
                self.timer_unknown = unknown
            elif register == 0x04:
                self.timer_compare = value
                self.timer_compare_unknown = unknown
            elif register == 0x08:
                self.timer_enable = bool(value & 1)
        elif block == 0x200:
            if register == 0x00:
                if value & 1:
                    self.wdog_enable = True
                    self.wdog_count_unknown = True
            elif register == 0x04:
                # Whether the count follows RELOAD before the first enable is left open,
                # so it reads as unknown from here on.
                if not self.wdog_enable:
                    self.wdog_reload = value & 0xFF_FFFF
                    self.wdog_count = self.wdog_reload
                    self.wdog_count_unknown = True
            elif register == 0x08:
                if value == 0xA5C3:
                    self.wdog_count = self.wdog_reload
                    self.wdog_expired = False
        elif block in (0x300, 0x400):
            uart = self.uarts[block >> 8 == 4]
            uart.update(now)
            if register == 0x00:
                uart.write_data(now, value, unknown, self.warnings)
            elif register == 0x04:
                if value & 0x08:
                    uart.rx_overrun = False
                if value & 0x10:
                    uart.rx_frame = False
            elif register == 0x08:
                uart.divisor = value & 0xFFFF
            elif register == 0x0C:
                uart.irq_enable = value & 3
        elif block == 0x500:
            if register == 0x00:
                self.gpio_out = value & 0x1FF
                self.gpio_schedule()
            elif register == 0x04:
                self.gpio_oe = value & 0x1FF
                self.gpio_schedule()
            elif register == 0x0C:
                self.gpio_irq_enable = value & 0x1FF
            elif register == 0x10:
                self.gpio_pending &= ~value & 0x1FF
        elif block == 0x600:
            if register == 0x00:
                self.scrub_k = min(max(value & 0x1F, 4), 20)
                self.scrub_enable = bool(value >> 8 & 1)
                for memory in (self.imem, self.dmem):
                    if memory.bad and self.scrub_enable:
                        memory.counts_unknown = True
            elif register in (0x04, 0x08):
                if register == 0x04:
                    self.imem.corrected = 0
                else:
                    self.imem.double = 0
                self.imem.counts_unknown = bool(self.imem.bad) and self.scrub_enable
            elif register in (0x0C, 0x10):
                if register == 0x0C:
                    self.dmem.corrected = 0
                else:
                    self.dmem.double = 0
                self.dmem.counts_unknown = bool(self.dmem.bad) and self.scrub_enable
            elif register == 0x14:
                self.ecc_inject = value & (0x8000_007F)
        elif block == 0x700:
            if register == 0x00:
                self.xbus_wait = value & 0xFF
            elif register == 0x04:
                self.xbus_corrected = 0
            elif register == 0x08:
                self.xbus_double = 0

    # GPIO

    def gpio_pad_value(self):
        return (self.gpio_out & self.gpio_oe | self.gpio_drive & ~self.gpio_oe) & 0x1FF

    def gpio_schedule(self):
        self.gpio_events.append((self.now + GPIO_DELAY, self.gpio_pad_value()))
        self.gpio_unknown_until = self.now + GPIO_WINDOW

    def gpio_sample(self, pad):
        self.gpio_pending |= pad & ~self.gpio_sync & 0x1FF
        self.gpio_sync = pad

    # CSRS

    def csr_read(self, number):
        if number == CSR_MSTATUS:
            return (self.mstatus_mie << 3 | self.mstatus_mpie << 7 | 3 << 11), (
                self.mie_bit_unknown or self.mpie_bit_unknown)
        if number == CSR_MISA:
            return MISA_VALUE, False
        if number == CSR_MIE:
            return self.mie, self.mie_unknown
        if number == CSR_MTVEC:
            return self.mtvec, False
        if number in self.csr:
            return self.csr[number], self.csr_unknown[number]
        if number == CSR_MIP:
            return self.mip(), self.mip_unknown()
        if number in (CSR_MCYCLE, CSR_CYCLE, CSR_MCYCLEH, CSR_CYCLEH):
            value = self.now - self.mcycle_base
            return (value >> 32 if number & 0x80 else value) & MASK32, True
        if number in (CSR_MINSTRET, CSR_INSTRET, CSR_MINSTRETH, CSR_INSTRETH):
            value = self.retired - self.instret_base
            return (value >> 32 if number & 0x80 else value) & MASK32, self.instret_unknown
        if number == CSR_MIMPID:
            return 1, False
        if number == CSR_MHARTID:
            return 0, False
        if number in (CSR_MVENDORID, CSR_MARCHID):
            return 0, False
        raise Trap(ILLEGAL, 0, True)

    def csr_write(self, number, value, source, unknown, old_unknown, operation):
        if number == CSR_MSTATUS:
            self.mstatus_mie = value >> 3 & 1
            self.mstatus_mpie = value >> 7 & 1
            if unknown or operation == "write":
                self.mie_bit_unknown = self.mpie_bit_unknown = unknown
            else:
                self.mie_bit_unknown &= not source >> 3 & 1
                self.mpie_bit_unknown &= not source >> 7 & 1
        elif number == CSR_MIE:
            self.mie = value & MIE_MASK
            self.mie_unknown = unknown or old_unknown and operation != "write"
        elif number == CSR_MTVEC:
            self.mtvec = value & ~3 & MASK32
            if unknown:
                self.warnings.add("mtvec written with an unknown value")
        elif number in self.csr:
            if number == CSR_MEPC:
                value &= ~3 & MASK32
            elif number == CSR_MCAUSE:
                value &= INTERRUPT | 0x1F
            self.csr[number] = value
            self.csr_unknown[number] = unknown or old_unknown and operation != "write"
        elif number == CSR_MIP:
            if not value >> IRQ_PIN_FAULT & 1:
                self.mip_pin_fault = 0
        elif number in (CSR_MCYCLE, CSR_MCYCLEH):
            shift = 32 if number == CSR_MCYCLEH else 0
            current = self.now - self.mcycle_base
            current = current & ~(MASK32 << shift) | value << shift
            self.mcycle_base = self.now - current
        elif number in (CSR_MINSTRET, CSR_MINSTRETH):
            shift = 32 if number == CSR_MINSTRETH else 0
            current = self.retired - self.instret_base
            current = current & ~(MASK32 << shift) | value << shift
            # the write wins over the count of the instruction that makes it
            self.instret_base = self.retired + 1 - current
            self.instret_unknown |= unknown

    # EXECUTION

    def set_reg(self, number, value, unknown):
        if number:
            self.x[number] = value & MASK32
            self.xu[number] = unknown

    def note_unknown_branch(self, pc):
        # The path taken depends on timing from here on, and so does the count of
        # instructions retired.
        self.unknown_branches.add(pc)
        self.instret_unknown = True

    def step(self):
        if self.wdog_expired:
            self.resets += 1
            self.reset_domain(cause=2)
            return
        if self.mstatus_mie:
            irq = self.pending_interrupt()
            if irq is not None:
                self.instret_unknown = True
                self.take_trap(self.pc, irq, 0, True, interrupt=True)
                return
        pc = self.pc
        try:
            insn = self.fetch(pc)
            cost = self.execute(pc, insn)
        except Trap as trap:
            if trap.imprecise:
                self.instret_unknown = True
                self.shadow(pc, insn)
            self.take_trap(pc, trap.cause, trap.tval, trap.tval_unknown)
            return
        self.retired += 1
        self.advance(cost)

    def shadow(self, pc, insn):
        # A load that meets an uncorrectable word traps in M3, after the next two
        # instructions have made their memory accesses. Replay them for their memory
        # side effects only, and stop where the pipeline would have held them back.
        load_rd = insn >> 7 & 0x1F
        saved = (list(self.x), list(self.xu), self.pc)
        self.shadow_mode = True
        try:
            address = pc + 4
            for _ in range(2):
                if not IMEM_BASE <= address < IMEM_BASE + IMEM_SIZE:
                    break
                index = address - IMEM_BASE >> 2
                outcome, follower = ecc.mem_decode(self.imem.data[index], self.imem.check[index], index, 11)
                if outcome == ecc.UNCORRECTABLE or self.imem.unknown[index]:
                    break
                opcode = follower & 0x7F
                sources = set()
                if opcode in (0x03, 0x13, 0x23, 0x33, 0x63, 0x67):
                    sources.add(follower >> 15 & 0x1F)
                if opcode in (0x23, 0x33, 0x63):
                    sources.add(follower >> 20 & 0x1F)
                if load_rd and load_rd in sources:
                    break
                if opcode == 0x33 and follower >> 25 == 1:
                    break
                if opcode not in (0x03, 0x13, 0x23, 0x33, 0x37, 0x17):
                    break
                self.shadow_region = None
                try:
                    self.execute(address, follower)
                except Trap:
                    break
                if self.shadow_region in ("bus", "periph", "rmw"):
                    break
                address += 4
        finally:
            self.shadow_mode = False
            self.x, self.xu, self.pc = saved

    def execute(self, pc, insn):
        opcode = insn & 0x7F
        rd = insn >> 7 & 0x1F
        funct3 = insn >> 12 & 7
        rs1 = insn >> 15 & 0x1F
        rs2 = insn >> 20 & 0x1F
        funct7 = insn >> 25
        x = self.x
        xu = self.xu
        next_pc = pc + 4
        cost = 1

        if opcode == 0x33:
            if rd > 15 or rs1 > 15 or rs2 > 15:
                raise Trap(ILLEGAL, insn, True)
            a, b = x[rs1], x[rs2]
            unknown = xu[rs1] or xu[rs2]
            if funct7 == 0x00 or funct7 == 0x20 and funct3 in (0, 5):
                if funct3 == 0:
                    value = a - b if funct7 else a + b
                elif funct3 == 1:
                    value = a << (b & 31)
                elif funct3 == 2:
                    value = int(sign_extend(a, 32) < sign_extend(b, 32))
                elif funct3 == 3:
                    value = int(a < b)
                elif funct3 == 4:
                    value = a ^ b
                elif funct3 == 5:
                    value = sign_extend(a, 32) >> (b & 31) if funct7 else a >> (b & 31)
                elif funct3 == 6:
                    value = a | b
                else:
                    value = a & b
            elif funct7 == 0x01:
                value, cost = self.muldiv(funct3, a, b)
            else:
                raise Trap(ILLEGAL, insn, True)
            self.set_reg(rd, value, unknown)

        elif opcode == 0x13:
            if rd > 15 or rs1 > 15:
                raise Trap(ILLEGAL, insn, True)
            a = x[rs1]
            imm = sign_extend(insn >> 20, 12)
            shamt = rs2
            if funct3 == 0:
                value = a + imm
            elif funct3 == 1:
                if funct7:
                    raise Trap(ILLEGAL, insn, True)
                value = a << shamt
            elif funct3 == 2:
                value = int(sign_extend(a, 32) < imm)
            elif funct3 == 3:
                value = int(a < imm & MASK32)
            elif funct3 == 4:
                value = a ^ imm
            elif funct3 == 5:
                if funct7 == 0x20:
                    value = sign_extend(a, 32) >> shamt
                elif funct7 == 0:
                    value = a >> shamt
                else:
                    raise Trap(ILLEGAL, insn, True)
            elif funct3 == 6:
                value = a | imm
            else:
                value = a & imm
            self.set_reg(rd, value, xu[rs1])

        elif opcode == 0x37:
            if rd > 15:
                raise Trap(ILLEGAL, insn, True)
            self.set_reg(rd, insn & 0xFFFF_F000, False)

        elif opcode == 0x17:
            if rd > 15:
                raise Trap(ILLEGAL, insn, True)
            self.set_reg(rd, pc + (insn & 0xFFFF_F000), False)

        elif opcode == 0x6F:
            if rd > 15:
                raise Trap(ILLEGAL, insn, True)
            offset = sign_extend((insn >> 31) << 20 | (insn >> 12 & 0xFF) << 12
                                 | (insn >> 20 & 1) << 11 | (insn >> 21 & 0x3FF) << 1, 21)
            target = (pc + offset) & MASK32
            if target & 3:
                raise Trap(MISALIGNED_FETCH, target)
            self.set_reg(rd, pc + 4, False)
            self.note_transfer(pc)
            next_pc = target
            cost = COST_TAKEN

        elif opcode == 0x67:
            if rd > 15 or rs1 > 15 or funct3:
                raise Trap(ILLEGAL, insn, True)
            if xu[rs1]:
                self.note_unknown_branch(pc)
            target = (x[rs1] + sign_extend(insn >> 20, 12)) & ~1 & MASK32
            if target & 3:
                raise Trap(MISALIGNED_FETCH, target)
            self.set_reg(rd, pc + 4, False)
            self.note_transfer(pc)
            next_pc = target
            cost = COST_TAKEN

        elif opcode == 0x63:
            if rs1 > 15 or rs2 > 15 or funct3 in (2, 3):
                raise Trap(ILLEGAL, insn, True)
            a, b = x[rs1], x[rs2]
            if xu[rs1] or xu[rs2]:
                self.note_unknown_branch(pc)
            if funct3 == 0:
                taken = a == b
            elif funct3 == 1:
                taken = a != b
            elif funct3 == 4:
                taken = sign_extend(a, 32) < sign_extend(b, 32)
            elif funct3 == 5:
                taken = sign_extend(a, 32) >= sign_extend(b, 32)
            elif funct3 == 6:
                taken = a < b
            else:
                taken = a >= b
            if taken:
                offset = sign_extend((insn >> 31) << 12 | (insn >> 7 & 1) << 11
                                     | (insn >> 25 & 0x3F) << 5 | (insn >> 8 & 0xF) << 1, 13)
                target = (pc + offset) & MASK32
                if target & 3:
                    raise Trap(MISALIGNED_FETCH, target)
                next_pc = target
                cost = COST_TAKEN
            self.note_transfer(pc)

        elif opcode == 0x03:
            if rd > 15 or rs1 > 15 or funct3 in (3, 6, 7):
                raise Trap(ILLEGAL, insn, True)
            address = (x[rs1] + sign_extend(insn >> 20, 12)) & MASK32
            if xu[rs1]:
                self.warnings.add("load from an unknown address at pc 0x%08x" % pc)
            size = 1 << (funct3 & 3)
            self.shadow_region = self.region_kind(address, size, False)
            value, unknown = self.load(address, size, funct3 >= 4)
            self.set_reg(rd, value, unknown or xu[rs1])

        elif opcode == 0x23:
            if rs1 > 15 or rs2 > 15 or funct3 > 2:
                raise Trap(ILLEGAL, insn, True)
            address = (x[rs1] + sign_extend((insn >> 25) << 5 | rd, 12)) & MASK32
            if xu[rs1]:
                self.warnings.add("store to an unknown address at pc 0x%08x" % pc)
            size = 1 << funct3
            self.shadow_region = self.region_kind(address, size, True)
            self.store(address, size, x[rs2], xu[rs2] or xu[rs1])

        elif opcode == 0x0F:
            if funct3 == 1:
                self.note_transfer(pc)
            elif funct3 != 0:
                raise Trap(ILLEGAL, insn, True)

        elif opcode == 0x73:
            if self.shadow_mode:
                raise Trap(ILLEGAL, insn)
            next_pc, cost = self.system(pc, insn, rd, funct3, rs1)

        else:
            raise Trap(ILLEGAL, insn, True)

        self.pc = next_pc
        return cost

    def region_kind(self, address, size, store):
        if IMEM_BASE <= address < IMEM_BASE + IMEM_SIZE or DMEM_BASE <= address < DMEM_BASE + DMEM_SIZE:
            return "rmw" if store and size < 4 else "ecc"
        if PERIPH_BASE <= address < PERIPH_BASE + PERIPH_SIZE:
            return "periph"
        return "bus"

    def muldiv(self, funct3, a, b):
        signed_a, signed_b = sign_extend(a, 32), sign_extend(b, 32)
        if funct3 == 0:
            return (a * b) & MASK32, COST_MUL
        if funct3 == 1:
            return (signed_a * signed_b) >> 32 & MASK32, COST_MUL
        if funct3 == 2:
            return (signed_a * b) >> 32 & MASK32, COST_MUL
        if funct3 == 3:
            return (a * b) >> 32 & MASK32, COST_MUL
        if funct3 == 4:
            if b == 0:
                return MASK32, COST_DIV
            if signed_a == -2**31 and signed_b == -1:
                return a, COST_DIV
            quotient = abs(signed_a) // abs(signed_b)
            return (-quotient if (signed_a < 0) != (signed_b < 0) else quotient) & MASK32, COST_DIV
        if funct3 == 5:
            return (MASK32 if b == 0 else a // b), COST_DIV
        if funct3 == 6:
            if b == 0:
                return a, COST_DIV
            if signed_a == -2**31 and signed_b == -1:
                return 0, COST_DIV
            remainder = abs(signed_a) % abs(signed_b)
            return (-remainder if signed_a < 0 else remainder) & MASK32, COST_DIV
        return (a if b == 0 else a % b), COST_DIV

    def system(self, pc, insn, rd, funct3, rs1):
        if funct3 == 0:
            if insn == 0x0000_0073:
                raise Trap(ECALL, 0, True)
            if insn == 0x0010_0073:
                raise Trap(BREAKPOINT, pc, True)
            if insn == 0x3020_0073:
                self.mstatus_mie = self.mstatus_mpie
                self.mstatus_mpie = 1
                self.mie_bit_unknown = self.mpie_bit_unknown
                self.mpie_bit_unknown = False
                if self.csr_unknown[CSR_MEPC]:
                    self.note_unknown_branch(pc)
                self.note_transfer(pc)
                return self.csr[CSR_MEPC], COST_TRAP
            if insn == 0x1050_0073:
                self.wait_for_interrupt(pc)
                return pc + 4, 1
            raise Trap(ILLEGAL, insn, True)
        if funct3 == 4 or rd > 15:
            raise Trap(ILLEGAL, insn, True)
        number = insn >> 20
        immediate = funct3 >= 5
        if not immediate and rs1 > 15:
            raise Trap(ILLEGAL, insn, True)
        operation = ("write", "set", "clear")[(funct3 & 3) - 1]
        writes = operation == "write" or rs1 != 0
        if writes and number >> 10 == 3:
            raise Trap(ILLEGAL, insn, True)
        if immediate:
            source, source_unknown = rs1, False
        else:
            source, source_unknown = self.x[rs1], self.xu[rs1]
        old, old_unknown = self.csr_read(number)
        if writes:
            if operation == "write":
                value = source
            elif operation == "set":
                value = old | source
            else:
                value = old & ~source
            self.csr_write(number, value & MASK32, source, source_unknown, old_unknown, operation)
        self.set_reg(rd, old, old_unknown)
        return pc + 4, 1

    def wait_for_interrupt(self, pc):
        while not self.mip() & self.mie:
            if self.wdog_expired:
                return
            event = self.next_event()
            if event is None:
                raise ModelError("wfi at 0x%08x with no interrupt that can wake it" % pc)
            self.advance(event - self.now)

    # RUN

    def run(self, limit=20_000_000):
        while self.finished is None:
            if self.retired >= limit:
                raise ModelError("no end marker after %d instructions (pc 0x%08x)" % (limit, self.pc))
            self.step()
        return self.finished

    def signature(self):
        highest = -1
        for index in self.sram.halfwords:
            address = SRAM_BASE + 2 * index
            if SIGNATURE_BASE <= address < SIGNATURE_LIMIT:
                highest = max(highest, (address - SIGNATURE_BASE) >> 2)
        words = []
        for word in range(highest + 1):
            value = 0
            known = True
            for half in range(2):
                entry = self.sram.read((SIGNATURE_BASE - SRAM_BASE >> 1) + 2 * word + half)
                if entry[2]:
                    known = False
                else:
                    value |= entry[0] << 16 * half
            words.append(value if known else None)
        return words


# COMMAND LINE

def read_flash_hex(path):
    data = bytearray()
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                data.append(int(text, 16))
    return bytes(data)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a Keelson-MCU flash image on the instruction-set model.")
    parser.add_argument("flash", help="flash image, one byte per line")
    parser.add_argument("--limit", type=int, default=20_000_000, help="instruction limit")
    args = parser.parse_args(argv)
    machine = Machine(read_flash_hex(args.flash))
    try:
        marker = machine.run(args.limit)
    except ModelError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    print("end marker %08x after %d instructions" % (marker, machine.retired))
    for index, word in enumerate(machine.signature()):
        print("%3d %s" % (index, "xxxxxxxx" if word is None else "%08x" % word))
    return 0


if __name__ == "__main__":
    sys.exit(main())
