// Shared types of the send engine

package txe_pkg;

  localparam int SLOT_BITS = 4;
  localparam int DATA_VLS = 8;
  localparam int CONTEXTS = 16;
  localparam int CONTEXT_BITS = 4;

  // Header fields read at message start, held in a header context
  typedef struct packed {
    logic         grh;
    logic         unreliable;
    logic         migrated;
    logic [3:0]   vl;
    logic [3:0]   service_level;
    logic [15:0]  dlid;
    logic [7:0]   traffic_class;
    logic [19:0]  flow_label;
    logic [7:0]   hop_limit;
    logic [127:0] dgid;
    logic [15:0]  pkey;
    logic [23:0]  dest_qp;
  } slot_context_t;

  // One granted packet, from the fetch unit to the header builder
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 first;
    logic                 last;
    logic                 solicited;
    logic [23:0]          psn;
    logic [12:0]          payload_length;
  } packet_t;

  // One payload fragment: a DMA read, or zeros past a short gather list
  typedef struct packed {
    logic [12:0] length;
    logic        zero;
    logic        last;
  } fragment_t;

  // One VL arbitration table entry
  typedef struct packed {
    logic [3:0] vl;
    logic [7:0] weight;
  } arb_entry_t;

  // One queued packet, from the scheduler through a VL queue to the fetch unit
  typedef struct packed {
    logic [7:0]  qp;
    logic [9:0]  gather_index;
    logic [4:0]  gather_count;
    packet_t     packet;
  } descriptor_t;

endpackage
