#!/usr/bin/env python3

MASK = 0xFFFFFFFF


def rotl(x, r):
    return ((x << r) | (x >> (32 - r))) & MASK


def sip_round(v0, v1, v2, v3):
    v0 = (v0 + v1) & MASK
    v1 = rotl(v1, 5) ^ v0
    v0 = rotl(v0, 16)
    v2 = (v2 + v3) & MASK
    v3 = rotl(v3, 8) ^ v2
    v0 = (v0 + v3) & MASK
    v3 = rotl(v3, 7) ^ v0
    v2 = (v2 + v1) & MASK
    v1 = rotl(v1, 13) ^ v2
    v2 = rotl(v2, 16)
    return v0, v1, v2, v3


def indexes(source, vrf, ipv6):
    v0 = 0x736F6D65 ^ (vrf << 16 | ipv6)
    v1 = 0x646F7261 ^ (source >> 32)
    v2 = 0x6C796765
    v3 = 0x74656462 ^ (source & MASK)
    for _ in range(3):
        v0, v1, v2, v3 = sip_round(v0, v1, v2, v3)
    h = v0 ^ v2
    return h & 0x3FF, (h >> 10) & 0x3FF


KEYS = [
    ("the zero key", 0, 0, 0),
    ("source bit 0", 1, 0, 0),
    ("source bit 31", 1 << 31, 0, 0),
    ("source bit 32", 1 << 32, 0, 0),
    ("source bit 63", 1 << 63, 0, 0),
    ("VRF bit 0", 0, 0x0001, 0),
    ("VRF bit 15", 0, 0x8000, 0),
    ("the IPV6 bit", 0, 0, 1),
    ("the all-ones key", (1 << 64) - 1, 0xFFFF, 1),
    ("10.0.0.1 in VRF 10", 0x0A000001, 10, 0),
    ("2001:db8::/64", 0x20010DB800000000, 0, 1),
    ("2001:db8:ac10::/64 in VRF 10", 0x20010DB8AC100000, 10, 1),
    ("192.168.10.1 in VRF 42", 0xC0A80A01, 42, 0),
    ("10.0.0.0", 0x0A000000, 0, 0),
    ("10.16.12.2", 0x0A100C02, 0, 0),
    ("10.32.24.4", 0x0A201804, 0, 0),
    ("10.48.20.6", 0x0A301406, 0, 0),
    ("10.64.48.8", 0x0A403008, 0, 0),
]

for name, source, vrf, ipv6 in KEYS:
    index0, index1 = indexes(source, vrf, ipv6)
    print(f"{name:30} source 0x{source:016X} VRF 0x{vrf:04X} IPV6 {ipv6}  index0 0x{index0:03X} index1 0x{index1:03X}")
