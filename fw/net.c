#include <stddef.h>
#include <string.h>
#include "firmware.h"
#include "platform.h"
#include "registers.h"

#define FRAME_BYTES 1516u
#define HEADER_BYTES 42u                    // Ethernet, IPv4 and UDP
#define REQUEST_PORT 7000u
#define STREAM_PORT 7001u
#define MAGIC 0x4B46u
#define STREAM_MAGIC 0x4B58u
#define ROOM_WAIT_CYCLES 3000u              // 50 us, four times a 1,514-byte frame on the wire
#define DRAIN_CYCLES 6000u                  // 100 us, three times the whole transmit buffer on the wire
#define DRAIN_LIMIT_CYCLES 600000u          // 10 ms
#define RESET_WAIT_CYCLES 1000u
#define KEPT_BYTES (12u + 4u + 1024u)
#define KEPT_MAGIC 0x4B464B52u

enum status { DONE = 0, UNKNOWN = 1, RANGE = 2, ADDRESS = 3, BUSY = 4, REFUSED = 5, CHECK_FAILED = 6 };

struct peer {
  uint8_t mac[6];
  uint32_t address;
  uint32_t port;
};

// The last reply survives cpu_rst, so a retry after a reset is answered and not executed again
struct kept_block {
  uint32_t magic;
  struct peer peer;
  uint32_t sequence;
  uint32_t length;
  uint32_t reply[KEPT_BYTES / 4];
  uint32_t check;
};

NOINIT static struct kept_block kept;

static struct settings local;
static uint32_t receive[FRAME_BYTES / 4];
static uint32_t transmit[FRAME_BYTES / 4];
#define kept_reply ((uint8_t *)kept.reply)
static struct peer flash_peer;
static uint32_t flash_sequence, flash_command;
static struct peer stream_peer;
static uint32_t stream_antennas, stream_sequence;
static uint32_t ip_identification;
static int boot_requested, reset_requested;

// BYTES

static uint32_t get16(const uint8_t *p)
{
  return (uint32_t)p[0] << 8 | p[1];
}

static uint32_t get32(const uint8_t *p)
{
  return (uint32_t)p[0] << 24 | (uint32_t)p[1] << 16 | (uint32_t)p[2] << 8 | p[3];
}

static void put16(uint8_t *p, uint32_t value)
{
  p[0] = (uint8_t)(value >> 8);
  p[1] = (uint8_t)value;
}

static void put32(uint8_t *p, uint32_t value)
{
  p[0] = (uint8_t)(value >> 24);
  p[1] = (uint8_t)(value >> 16);
  p[2] = (uint8_t)(value >> 8);
  p[3] = (uint8_t)value;
}

static uint32_t checksum(const uint8_t *p, uint32_t length)
{
  uint32_t sum = 0;

  for (uint32_t n = 0; n + 1 < length; n += 2)
    sum += get16(p + n);
  if (length & 1)
    sum += (uint32_t)p[length - 1] << 8;
  while (sum >> 16)
    sum = (sum & 0xFFFFu) + (sum >> 16);
  return sum;
}

// TRANSMIT

static int transmit_frame(uint32_t length)
{
  uint32_t start = timer_low();

  while (!(bus_read(REG_TX_STATUS) & 1u))
    if (timer_low() - start > ROOM_WAIT_CYCLES)
      return 0;
  for (uint32_t w = 0; w < (length + 3) / 4; w++)
    bus_write(TX_WINDOW + w, transmit[w]);
  bus_write(REG_TX_COMMIT, length);
  return 1;
}

static void ethernet_header(uint8_t *frame, const uint8_t *destination, uint32_t type)
{
  memcpy(frame, destination, 6);
  memcpy(frame + 6, local.mac, 6);
  put16(frame + 12, type);
}

// Ethernet, IPv4 and UDP headers in front of a payload already in place at byte 42
static int send_udp(const struct peer *peer, uint32_t source_port, uint32_t payload)
{
  uint8_t *frame = (uint8_t *)transmit;
  uint8_t *ip = frame + 14;
  uint8_t *udp = ip + 20;

  ethernet_header(frame, peer->mac, 0x0800u);
  ip[0] = 0x45;
  ip[1] = 0;
  put16(ip + 2, 28u + payload);
  put16(ip + 4, ip_identification++);
  put16(ip + 6, 0x4000u);
  ip[8] = 64;
  ip[9] = 17;
  put16(ip + 10, 0);
  put32(ip + 12, local.address);
  put32(ip + 16, peer->address);
  put16(ip + 10, ~checksum(ip, 20) & 0xFFFFu);
  put16(udp, source_port);
  put16(udp + 2, peer->port);
  put16(udp + 4, 8u + payload);
  put16(udp + 6, 0);
  return transmit_frame(HEADER_BYTES + payload);
}

// KEPT REPLY

// Covers the header and the used part of the reply only, because it is recomputed for every request
static uint32_t kept_sum(void)
{
  const uint32_t *word = (const uint32_t *)&kept;
  uint32_t words = offsetof(struct kept_block, reply) / 4 + (kept.length + 3) / 4;
  uint32_t sum = 0;

  for (uint32_t n = 0; n < words; n++)
    sum = (sum << 1 | sum >> 31) ^ word[n];
  return ~sum;
}

static int kept_valid(void)
{
  return kept.magic == KEPT_MAGIC;
}

static void kept_store(const struct peer *peer, uint32_t sequence, uint32_t length)
{
  kept.magic = KEPT_MAGIC;
  kept.peer = *peer;
  kept.sequence = sequence;
  kept.length = length;
  kept.check = kept_sum();
}

static void send_kept(void)
{
  memcpy((uint8_t *)transmit + HEADER_BYTES, kept_reply, kept.length);
  send_udp(&kept.peer, REQUEST_PORT, kept.length);
}

// The reply must have left before a reload or reset. TX_STATUS reads 0 during eth_tx_rst, so the wait ends
// after 10 ms whatever it shows, and the host's retry covers a lost reply.
static void drain(void)
{
  uint32_t start = timer_low();

  for (;;) {
    uint32_t elapsed = timer_low() - start;
    if (elapsed >= DRAIN_LIMIT_CYCLES)
      return;
    if (elapsed >= DRAIN_CYCLES && (bus_read(REG_TX_STATUS) & 1u))
      return;
  }
}

static void reply_header(uint8_t *reply, uint32_t command, uint32_t sequence, uint32_t count, uint32_t status)
{
  put16(reply, MAGIC);
  reply[2] = 1;
  reply[3] = (uint8_t)(command | 0x80u);
  put32(reply + 4, sequence);
  put16(reply + 8, count);
  reply[10] = (uint8_t)status;
  reply[11] = 0;
}

// REGISTER ACCESS

static int in_map(uint32_t address)
{
  return address < 0x180u || (address >= 0x200u && address < 0x300u) ||
         (address >= WEIGHT_BASE && address < WEIGHT_END) || (address >= BANK_BASE && address < BANK_END) ||
         (address >= RX_WINDOW && address < RX_WINDOW + 0x600u) ||
         (address >= TX_WINDOW && address < TX_WINDOW + 0x600u) || (address >= FW_BASE && address < FW_END);
}

// The frame buffers, the station address, BOOT and the flash engine belong to firmware whatever the mode
static int firmware_owns(uint32_t address)
{
  return address == REG_BOOT || (address >= REG_MAC_HIGH && address <= REG_TX_COMMIT) ||
         (address >= REG_FLASH_DATA && address < 0x050u) ||
         (address >= RX_WINDOW && address < RX_WINDOW + 0x600u) ||
         (address >= TX_WINDOW && address < TX_WINDOW + 0x600u) || beam_owns(address);
}

static uint32_t firmware_read(uint32_t address)
{
  switch (address) {
  case FW_VERSION_REG:
    return FIRMWARE_VERSION;
  case FW_MODE:
    return beam_mode();
  case FW_INTEGRATION_FRAMES:
    return beam_integration_frames();
  case FW_BOOT_STATE:
    return flash_boot_state();
  case FW_FIT_CYCLES:
    return fit_cycles;
  case FW_FAULT:
    return last_fault_cause;
  case FW_FAULT_PC:
    return last_fault_pc;
  case FW_COMMIT_MISSES:
    return beam_commit_misses();
  default:
    return 0;
  }
}

static uint32_t firmware_write(uint32_t address, uint32_t value)
{
  switch (address) {
  case FW_MODE:
    return beam_set_mode(value) ? DONE : RANGE;
  case FW_INTEGRATION_FRAMES:
    return beam_set_integration_frames(value) ? DONE : RANGE;
  case FW_VERSION_REG:
  case FW_BOOT_STATE:
  case FW_FIT_CYCLES:
  case FW_FAULT:
  case FW_FAULT_PC:
  case FW_COMMIT_MISSES:
    return REFUSED;
  default:
    return DONE;
  }
}

// Refusals show as ERROR bits that the access set, so a bit that was already set hides one
static uint32_t access(uint32_t address, int write, uint32_t *value)
{
  if (!in_map(address))
    return ADDRESS;
  if (address >= FW_BASE) {
    if (write)
      return firmware_write(address, *value);
    *value = firmware_read(address);
    return DONE;
  }
  if (write && firmware_owns(address))
    return REFUSED;
  if (write && address == REG_RESET_CONTROL && (*value & RESET_CONTROL_ETH))
    return REFUSED;
  if (write && address == REG_CPU_RESET) {
    reset_requested = *value == CPU_RESET_KEY;
    return DONE;
  }
  uint32_t before = bus_read(REG_ERROR);
  if (write)
    bus_write(address, *value);
  else
    *value = bus_read(address);
  uint32_t after = bus_read(REG_ERROR);
  return (after & ~before & ERROR_ACCESS_BITS) ? REFUSED : DONE;
}

// REQUESTS

static int flash_range(uint32_t address, uint32_t length)
{
  if (address >= FLASH_SLOT && address < FLASH_SLOT_END)
    return length <= FLASH_SLOT_END - address;
  if (address >= FLASH_SETTINGS && address < FLASH_SETTINGS + FLASH_SECTOR)
    return length <= FLASH_SETTINGS + FLASH_SECTOR - address;
  return 0;
}

// Builds the reply in kept_reply and returns its length, or 0 when the reply comes later
static uint32_t execute(const uint8_t *request, uint32_t length, const struct peer *peer)
{
  uint32_t command = request[3], sequence = get32(request + 4), count = get16(request + 8);
  const uint8_t *body = request + 12;
  uint32_t body_length = length - 12;
  uint8_t *reply = kept_reply;
  uint8_t *out = reply + 12;
  uint32_t status = DONE, reply_count = 0, reply_length = 12;
  uint32_t address = body_length >= 4 ? get32(body) : 0;

  if (request[2] != 1) {
    status = UNKNOWN;
    goto done;
  }
  switch (command) {
  case 0x01: // READ
    if (body_length < 4 || count < 1 || count > 256) {
      status = RANGE;
      break;
    }
    put32(out, address);
    reply_length = 16;
    for (uint32_t n = 0; n < count; n++) {
      uint32_t value = 0;
      status = access(address + n, 0, &value);
      if (status != DONE)
        break;
      put32(out + 4 + 4 * n, value);
      reply_count++;
      reply_length += 4;
    }
    break;
  case 0x02: // WRITE
    if (count < 1 || count > 256 || body_length < 4 + 4 * count) {
      status = RANGE;
      break;
    }
    {
      uint32_t n = 0;
      for (; n < count; n++) {
        uint32_t value = get32(body + 4 + 4 * n);
        status = access(address + n, 1, &value);
        if (status != DONE)
          break;
      }
      put32(out, address + n);
      reply_length = 16;
      reply_count = count;
    }
    break;
  case 0x10: // STREAM
    if (body_length < 8) {
      status = RANGE;
      break;
    }
    memcpy(stream_peer.mac, peer->mac, 6);
    stream_peer.address = address;
    stream_peer.port = get16(body + 4);
    stream_antennas = body[6] & 0x3Fu;
    memcpy(out, body, 8);
    reply_length = 20;
    break;
  case 0x20: // FLASH_ERASE
  case 0x21: // FLASH_WRITE
  case 0x22: // FLASH_READ
  case 0x23: // FLASH_CHECK
  case 0x25: { // SAVE_PRIMARY
    uint32_t needed = command == 0x21 ? 4 + count : command == 0x23 ? 8 : command == 0x25 ? 12 : 4;
    if (body_length < needed) {
      status = RANGE;
      break;
    }
    if (flash_busy()) {
      status = BUSY;
      break;
    }
    int started = 0;
    if (command == 0x20) {
      int block = address >= FLASH_SLOT && address < FLASH_SLOT_END && !(address & (FLASH_BLOCK - 1));
      if (!block && address != FLASH_SETTINGS) {
        status = ADDRESS;
        break;
      }
      started = flash_start(FLASH_ERASE_JOB, address, 0, 0, 0, 0);
    } else if (command == 0x21) {
      if (count != FLASH_PAGE) {
        status = RANGE;
        break;
      }
      if ((address & (FLASH_PAGE - 1)) || !flash_range(address, FLASH_PAGE)) {
        status = ADDRESS;
        break;
      }
      started = flash_start(FLASH_WRITE_JOB, address, FLASH_PAGE, body + 4, 0, 0);
    } else if (command == 0x22) {
      if (count < 1 || count > 1024) {
        status = RANGE;
        break;
      }
      if (!flash_range(address, count)) {
        status = ADDRESS;
        break;
      }
      started = flash_start(FLASH_READ_JOB, address, count, 0, 0, 0);
    } else if (command == 0x23) {
      uint32_t span = get32(body + 4);
      if (span < 1 || span > FLASH_SLOT_END - FLASH_SLOT) {
        status = RANGE;
        break;
      }
      if (!flash_range(address, span)) {
        status = ADDRESS;
        break;
      }
      started = flash_start(FLASH_CHECK_JOB, address, span, 0, 0, 0);
    } else {
      if (address < 1 || address > FLASH_SLOT_END - FLASH_SLOT) {
        status = RANGE;
        break;
      }
      started = flash_start(FLASH_SAVE_JOB, address, address, 0, get32(body + 4), get32(body + 8));
    }
    if (!started) {
      status = BUSY;
      break;
    }
    // erase and write are answered at once, the others when their data or check is ready
    put32(out, address);
    reply_length = 16;
    if (command == 0x22 || command == 0x23 || command == 0x25) {
      flash_peer = *peer;
      flash_sequence = sequence;
      flash_command = command;
      return 0;
    }
    break;
  }
  case 0x24: // BOOT_PRIMARY
    if (flash_busy() || (bus_read(REG_STATUS) & STATUS_FLASH_BUSY)) {
      status = BUSY;
    } else {
      flash_mark_attempt();
      boot_requested = 1;
    }
    break;
  default:
    status = UNKNOWN;
  }
done:
  reply_header(reply, command, sequence, reply_count, status);
  return reply_length;
}

static void udp_request(const uint8_t *frame, const uint8_t *ip, const uint8_t *udp, uint32_t length)
{
  struct peer peer;
  const uint8_t *request = udp + 8;

  if (length < 4 || get16(request) != MAGIC)
    return;
  memcpy(peer.mac, frame + 6, 6);
  peer.address = get32(ip + 12);
  peer.port = get16(udp);

  uint32_t sequence = length >= 8 ? get32(request + 4) : 0;
  if (flash_busy() && flash_command && sequence == flash_sequence && peer.address == flash_peer.address &&
      peer.port == flash_peer.port)
    return;
  if (kept_valid() && peer.address == kept.peer.address && peer.port == kept.peer.port &&
      sequence == kept.sequence) {
    send_kept();
    return;
  }

  // execute writes its reply over the kept one
  kept.magic = 0;
  uint32_t reply_length = 12;
  if (length < 12) {
    reply_header(kept_reply, length >= 4 ? request[3] : 0, sequence, 0, RANGE);
  } else {
    reply_length = execute(request, length, &peer);
    if (!reply_length)
      return;
  }
  kept_store(&peer, sequence, reply_length);
  send_kept();

  if (boot_requested) {
    drain();
    boot_requested = 0;
    bus_write(REG_BOOT, BOOT_KEY);
  }
  if (reset_requested) {
    drain();
    reset_requested = 0;
    bus_write(REG_CPU_RESET, CPU_RESET_KEY);

    // cpu_rst follows 16 clocks after the write, so nothing else is started before it
    uint32_t start = timer_low();
    while (timer_low() - start < RESET_WAIT_CYCLES)
      ;
  }
}

void net_flash_done(void)
{
  struct flash_result *result = flash_finished();
  uint8_t *out = kept_reply + 12;
  uint32_t length = 16, count = 0;

  if (!flash_command)
    return;
  put32(out, result->address);
  if (flash_command == 0x22) {
    memcpy(out + 4, result->data, result->length);
    length += result->length;
    count = result->length;
  } else if (flash_command == 0x23) {
    put32(out, result->value);
  } else {
    length = 12;
  }
  reply_header(kept_reply, flash_command, flash_sequence, count, result->status);
  kept_store(&flash_peer, flash_sequence, length);
  flash_command = 0;
  send_kept();
}

// ARP AND ICMP

static void arp(const uint8_t *frame, uint32_t length)
{
  const uint8_t *packet = frame + 14;
  uint8_t *out = (uint8_t *)transmit;

  if (length < 42 || get16(packet) != 1 || get16(packet + 2) != 0x0800u || packet[4] != 6 || packet[5] != 4 ||
      get16(packet + 6) != 1 || get32(packet + 24) != local.address)
    return;
  ethernet_header(out, packet + 8, 0x0806u);
  put16(out + 14, 1);
  put16(out + 16, 0x0800u);
  out[18] = 6;
  out[19] = 4;
  put16(out + 20, 2);
  memcpy(out + 22, local.mac, 6);
  put32(out + 28, local.address);
  memcpy(out + 32, packet + 8, 10);
  transmit_frame(42);
}

static void icmp(const uint8_t *frame, const uint8_t *ip, uint32_t total)
{
  const uint8_t *message = ip + 20;
  uint32_t size = total - 20;
  uint8_t *out = (uint8_t *)transmit;

  if (size < 8 || message[0] != 8 || checksum(message, size) != 0xFFFFu)
    return;
  ethernet_header(out, frame + 6, 0x0800u);
  memcpy(out + 14, ip, total);
  uint8_t *reply_ip = out + 14;
  put32(reply_ip + 12, local.address);
  put32(reply_ip + 16, get32(ip + 12));
  reply_ip[8] = 64;
  put16(reply_ip + 10, 0);
  put16(reply_ip + 10, ~checksum(reply_ip, 20) & 0xFFFFu);
  uint8_t *reply = reply_ip + 20;
  reply[0] = 0;
  put16(reply + 2, 0);
  put16(reply + 2, ~checksum(reply, size) & 0xFFFFu);
  transmit_frame(14 + total);
}

static int udp_checksum_good(const uint8_t *ip, const uint8_t *udp, uint32_t length)
{
  uint32_t sum = checksum(ip + 12, 8) + 17u + length + checksum(udp, length);

  while (sum >> 16)
    sum = (sum & 0xFFFFu) + (sum >> 16);
  return sum == 0xFFFFu;
}

static void ipv4(const uint8_t *frame, uint32_t length)
{
  const uint8_t *ip = frame + 14;

  if (length < 34 || ip[0] != 0x45 || checksum(ip, 20) != 0xFFFFu || get32(ip + 16) != local.address)
    return;
  uint32_t total = get16(ip + 2);
  if (total < 20 || total > length - 14 || (get16(ip + 6) & 0x3FFFu))
    return;
  if (ip[9] == 1) {
    icmp(frame, ip, total);
  } else if (ip[9] == 17 && total >= 28) {
    const uint8_t *udp = ip + 20;
    uint32_t udp_length = get16(udp + 4);
    if (get16(udp + 2) != REQUEST_PORT || udp_length < 8 || udp_length > total - 20)
      return;
    if (get16(udp + 6) && !udp_checksum_good(ip, udp, udp_length))
      return;
    udp_request(frame, ip, udp, udp_length - 8);
  }
}

// Serves at most one received frame, so a burst of requests delays the fitting loop by one frame's work
int net_poll(void)
{
  uint32_t status = bus_read(REG_RX_STATUS);

  if (!(status & 1u))
    return 0;
  uint32_t length = (status >> 16) & 0x7FFu;
  if (length > FRAME_BYTES)
    length = FRAME_BYTES;
  for (uint32_t w = 0; w < (length + 3) / 4; w++)
    receive[w] = bus_read(RX_WINDOW + w);

  // An eth_rx_rst during the copy leaves zeros in the frame. The sticky bit cannot tell a reset before the
  // copy from one during it, so the first frame after every receive reset is dropped as well.
  uint32_t after = bus_read(REG_RX_STATUS);
  bus_write(REG_RX_RELEASE, 1);
  if (after != status || (after & RX_RESET_SEEN))
    return 1;

  const uint8_t *frame = (const uint8_t *)receive;
  if (length < 14)
    return 1;
  uint32_t type = get16(frame + 12);
  if (type == 0x0806u)
    arp(frame, length);
  else if (type == 0x0800u)
    ipv4(frame, length);
  return 1;
}

// STREAM

uint32_t stream_mask(void)
{
  return stream_antennas;
}

void stream_packets(int antenna, const struct fit_stamp *stamp, uint32_t admit_mask, uint32_t seconds,
                    int64_t (*sums)[2], int intact)
{
  uint8_t *payload = (uint8_t *)transmit + HEADER_BYTES;

  for (uint32_t first = 0; first < FIT_CHANNELS; first += 64) {
    uint32_t sequence = stream_sequence++;
    if (!intact)
      continue;
    put16(payload, STREAM_MAGIC);
    payload[2] = 1;
    payload[3] = (uint8_t)antenna;
    put32(payload + 4, sequence);
    put32(payload + 8, stamp->integration);
    put32(payload + 12, stamp->first_frame);
    put32(payload + 16, stamp->frames);
    put32(payload + 20, stamp->ready[antenna]);
    payload[24] = (uint8_t)stamp->valid_mask;
    payload[25] = (uint8_t)admit_mask;
    payload[26] = (uint8_t)first;
    payload[27] = 64;
    put32(payload + 28, seconds);
    uint8_t *out = payload + 32;
    for (uint32_t k = first; k < first + 64; k++, out += 16) {
      uint64_t re = (uint64_t)sums[k][0], im = (uint64_t)sums[k][1];
      put32(out, (uint32_t)(re >> 32));
      put32(out + 4, (uint32_t)re);
      put32(out + 8, (uint32_t)(im >> 32));
      put32(out + 12, (uint32_t)im);
    }
    send_udp(&stream_peer, STREAM_PORT, 32u + 1024u);
  }
}

void net_init(const struct settings *settings)
{
  // a reset during an update, or a stray store, leaves no kept reply
  if (kept.length > KEPT_BYTES || kept.check != kept_sum())
    kept.magic = 0;

  local = *settings;
  bus_write(REG_MAC_HIGH, (uint32_t)local.mac[0] << 8 | local.mac[1]);
  bus_write(REG_MAC_LOW, get32(local.mac + 2));
  bus_write(REG_MDIO_POLL, MDIO_POLL_ENABLE | local.phy_address);
}

#ifdef FW_HOST
void *net_kept(void)
{
  return &kept;
}

uint32_t net_kept_bytes(void)
{
  return sizeof kept;
}
#endif
