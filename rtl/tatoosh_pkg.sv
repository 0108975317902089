// Shared sizes and header fields of the completion router.
package tatoosh_pkg;

  // SIZING
  localparam int HDR_SLOTS = 4;                 // completion header slots per fabric half beat

  // WIDTHS
  localparam int DATA_W = 512;                  // one 64-byte beat
  localparam int LINE_W = 1024;                 // one 128-byte line
  localparam int REQ_HDR_W = 128;
  localparam int CPL_HDR_W = 96;                // restored header on the link
  localparam int FAB_HDR_W = 64;                // fabric completion header slot
  localparam int DISP_HDR_W = 24;               // dispatched header on a partition lane
  localparam int RING_W = 64;

  // PORT TAGS AND QUEUES
  localparam int PORT_TAGS = 256;
  localparam int TAG_BANKS = 4;
  localparam int BANK_QUEUE_DEPTH = 8;          // header credits per partition and bank
  localparam int EGRESS_SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int TL_POSTED_CREDITS = 12;        // beats
  localparam int TL_UIO_CREDITS = 8;            // beats

  // SHARED BUFFER
  localparam int LINES = 1024;
  localparam int LINE_IDX_W = 10;
  localparam int BUFFER_GROUPS = 4;
  localparam int GROUP_BANKS = 8;
  localparam int SPARE_LINES = 64;
  localparam int POOL_LINES = 240;              // UIO completion pool of each partition

  // SCAN
  localparam int PORT_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_PORTS = TOP_SCAN_CHAINS + 4 * PORT_SCAN_CHAINS;

  // REQUEST TYPES
  localparam logic [1:0] REQ_POSTED = 2'd0;
  localparam logic [1:0] REQ_UIO_WRITE = 2'd1;
  localparam logic [1:0] REQ_UIO_READ = 2'd2;

  // RING PACKET KINDS
  localparam logic [3:0] RING_CFG_WRITE = 4'd1;
  localparam logic [3:0] RING_CFG_READ = 4'd2;
  localparam logic [3:0] RING_READ_RESP = 4'd3;
  localparam logic [3:0] RING_CREDIT = 4'd4;
  localparam logic [3:0] RING_UNIT_TOP = 4'd15;

  // REQUEST HEADER FIELDS
  localparam int RQ_TYPE_LSB = 0;
  localparam int RQ_ATTR_LSB = 2;
  localparam int RQ_LEN_LSB = 5;                // 13 bits, bytes
  localparam int RQ_TAG_LSB = 18;               // 10 bits
  localparam int RQ_REQID_LSB = 28;             // 16 bits
  localparam int RQ_PART_LSB = 44;              // 2 bits
  localparam int RQ_EPOCH_LSB = 46;             // 2 bits
  localparam int RQ_FIRST_BIT = 48;
  localparam int RQ_LAST_BIT = 49;
  localparam int RQ_ADDR_LSB = 64;              // 64 bits

  // FABRIC COMPLETION HEADER FIELDS
  localparam int FC_TAG_LSB = 0;                // 8 bits
  localparam int FC_EPOCH_LSB = 8;              // 2 bits
  localparam int FC_PART_LSB = 10;              // 2 bits
  localparam int FC_DATA_BIT = 12;
  localparam int FC_STATUS_LSB = 13;            // 3 bits
  localparam int FC_LEN_LSB = 16;               // 8 bits
  localparam int FC_REMAIN_LSB = 24;            // 13 bits

  // DISPATCHED HEADER FIELDS
  localparam int DH_TAG_LSB = 0;                // 8 bits
  localparam int DH_STATUS_LSB = 8;             // 3 bits
  localparam int DH_LEN_LSB = 11;               // 8 bits
  localparam int DH_DATA_BIT = 19;
  localparam int DH_SLOT_LSB = 20;              // 4 bits

  // RESTORED COMPLETION HEADER FIELDS
  localparam int CH_REQID_LSB = 0;              // 16 bits
  localparam int CH_TAG_LSB = 16;               // 10 bits
  localparam int CH_STATUS_LSB = 26;            // 3 bits
  localparam int CH_COUNT_LSB = 29;             // 13 bits
  localparam int CH_LOWADDR_LSB = 42;           // 7 bits
  localparam int CH_LEN_LSB = 49;               // 8 bits
  localparam int CH_ATTR_LSB = 57;              // 3 bits
  localparam int CH_DATA_BIT = 60;

  // RING PACKET FIELDS
  localparam int RP_DEST_LSB = 56;              // 8 bits
  localparam int RP_KIND_LSB = 52;              // 4 bits
  localparam int RP_UNIT_LSB = 48;              // 4 bits
  localparam int RP_ADDR_LSB = 32;              // 16 bits
  localparam int RP_DATA_LSB = 0;               // 32 bits
  localparam int RP_SOURCE_LSB = 24;            // 8 bits, in a read
  localparam int RP_POOL_LSB = 46;              // 2 bits, in a credit return
  localparam int RP_LIMIT_LSB = 34;             // 12 bits
  localparam int RP_RECEIVED_LSB = 22;          // 12 bits

endpackage
