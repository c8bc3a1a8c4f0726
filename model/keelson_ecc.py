#!/usr/bin/env python3
import argparse
import sys

# COLUMN TABLES

MEM_COLUMNS = ([value for value in range(128) if bin(value).count("1") == 3]
               + [value for value in range(128) if bin(value).count("1") == 5])
BUS_COLUMNS = [value for value in range(64) if bin(value).count("1") == 3]

IMEM_BASE = 0x0000_0000
IMEM_WORDS = 2048
IMEM_ADDRESS_BITS = 11
DMEM_BASE = 0x1000_0000
DMEM_WORDS = 1024
DMEM_ADDRESS_BITS = 10

GOOD = "good"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def _byte_tables(columns, first, count):
    """Per byte lane, the XOR of the columns of the bits set in each byte value."""
    tables = []
    for lane in range((count + 7) // 8):
        table = []
        for value in range(256):
            check = 0
            for bit in range(8):
                position = 8 * lane + bit
                if value >> bit & 1 and position < count:
                    check ^= columns[first + position]
            table.append(check)
        tables.append(table)
    return tables


_MEM_DATA_TABLES = _byte_tables(MEM_COLUMNS, 0, 32)
_MEM_ADDRESS_TABLES = _byte_tables(MEM_COLUMNS, 32, IMEM_ADDRESS_BITS)
_BUS_DATA_TABLES = _byte_tables(BUS_COLUMNS, 0, 16)
_MEM_DATA_SYNDROMES = {MEM_COLUMNS[bit]: bit for bit in range(32)}
_BUS_DATA_SYNDROMES = {BUS_COLUMNS[bit]: bit for bit in range(16)}


# MEMORY CODE

def mem_check_bits(data, word_address, address_bits=IMEM_ADDRESS_BITS):
    """Seven check bits of a 32-bit IMEM or DMEM word at the given word address."""
    word_address &= (1 << address_bits) - 1
    data_tables = _MEM_DATA_TABLES
    address_tables = _MEM_ADDRESS_TABLES
    return (data_tables[0][data & 0xFF] ^ data_tables[1][data >> 8 & 0xFF]
            ^ data_tables[2][data >> 16 & 0xFF] ^ data_tables[3][data >> 24 & 0xFF]
            ^ address_tables[0][word_address & 0xFF] ^ address_tables[1][word_address >> 8 & 0xFF])


def mem_decode(data, check, word_address, address_bits=IMEM_ADDRESS_BITS):
    """Return (outcome, data) for a stored word read at the requested word address."""
    syndrome = check ^ mem_check_bits(data, word_address, address_bits)
    if syndrome == 0:
        return GOOD, data
    if syndrome in _MEM_DATA_SYNDROMES:
        return CORRECTED, data ^ (1 << _MEM_DATA_SYNDROMES[syndrome])
    if bin(syndrome).count("1") == 1:
        return CORRECTED, data
    return UNCORRECTABLE, data


def region_of(address):
    """Return (base, words, address bits) of the ECC memory holding a byte address."""
    if IMEM_BASE <= address < IMEM_BASE + 4 * IMEM_WORDS:
        return IMEM_BASE, IMEM_WORDS, IMEM_ADDRESS_BITS
    if DMEM_BASE <= address < DMEM_BASE + 4 * DMEM_WORDS:
        return DMEM_BASE, DMEM_WORDS, DMEM_ADDRESS_BITS
    raise ValueError("address 0x%08x is neither in IMEM nor in DMEM" % address)


def word_check_bits(address, data):
    """Check bits of a word stored at a byte address in IMEM or DMEM."""
    base, _, address_bits = region_of(address)
    return mem_check_bits(data, (address - base) >> 2, address_bits)


# BUS CODE

def bus_check_bits(halfword):
    """Six check bits (mem_cb) of a data halfword on the external bus."""
    return _BUS_DATA_TABLES[0][halfword & 0xFF] ^ _BUS_DATA_TABLES[1][halfword >> 8 & 0xFF]


def bus_decode(halfword, check):
    """Return (outcome, halfword) for a halfword and its check bits sampled on the bus."""
    syndrome = check ^ bus_check_bits(halfword)
    if syndrome == 0:
        return GOOD, halfword
    if syndrome in _BUS_DATA_SYNDROMES:
        return CORRECTED, halfword ^ (1 << _BUS_DATA_SYNDROMES[syndrome])
    if bin(syndrome).count("1") == 1:
        return CORRECTED, halfword
    return UNCORRECTABLE, halfword


def prom_lines(words):
    """Halfword lines {mem_cb, mem_ad} of 22 bits for a list of words, low halfword first."""
    lines = []
    for word in words:
        for halfword in (word & 0xFFFF, word >> 16 & 0xFFFF):
            lines.append("%06x" % (bus_check_bits(halfword) << 16 | halfword))
    return lines


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Check bits of the Keelson-MCU memory and bus codes.")
    commands = parser.add_subparsers(dest="command", required=True)
    bus = commands.add_parser("bus", help="check bits (mem_cb) of data halfwords")
    bus.add_argument("halfword", nargs="+")
    mem = commands.add_parser("mem", help="check bits of a word at an IMEM or DMEM byte address")
    mem.add_argument("address")
    mem.add_argument("word")
    prom = commands.add_parser("prom", help="22-bit {check, data} halfword lines for a list of words")
    prom.add_argument("word", nargs="+")
    args = parser.parse_args(argv)

    if args.command == "bus":
        for text in args.halfword:
            halfword = int(text, 0)
            if not 0 <= halfword <= 0xFFFF:
                parser.error("%s is not a halfword" % text)
            print("data 0x%04x check 0x%02x" % (halfword, bus_check_bits(halfword)))
    elif args.command == "mem":
        address = int(args.address, 0)
        word = int(args.word, 0)
        if address & 3 or not 0 <= word <= 0xFFFF_FFFF:
            parser.error("need a word-aligned address and a 32-bit word")
        try:
            check = word_check_bits(address, word)
        except ValueError as error:
            parser.error(str(error))
        print("address 0x%08x data 0x%08x check 0x%02x" % (address, word, check))
    else:
        print("\n".join(prom_lines([int(text, 0) & 0xFFFF_FFFF for text in args.word])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
