// Sizes and field layouts shared by the top level and the write buffer.
package markab_pkg;

  // BUFFER SIZES
  parameter int WRITE_BUFFER_DEPTH   = 32;  // entries per partition, 24 to 48
  parameter int ENTRY_BITS           = 6;   // entry number on the partition ports
  parameter int REQUEST_QUEUE_DEPTH  = 4;   // partition request queue, in credits
  parameter int READ_QUEUE_DEPTH     = 32;  // host reads at the top
  parameter int READ_RING_BITS       = 6;   // read sequence count per partition, modulo 64
  parameter int ISSUE_QUEUE_DEPTH    = 32;  // read-type commands issued and not yet returned
  parameter int RETURN_BUFFER_BURSTS = 128;
  parameter int RETURN_SLOT_BITS     = 7;   // return-buffer slot number

  // SCAN
  parameter int PARTITION_SCAN_CHAINS = 6;
  parameter int TOP_SCAN_CHAINS       = 9;
  parameter int SCAN_CHAINS           = TOP_SCAN_CHAINS + 4 * PARTITION_SCAN_CHAINS;

  // BURST ADDRESS
  // A burst address is {rank, bank[2:0], row[14:0], column[5:0]}.
  parameter int BURST_BITS = 25;
  parameter int COLUMN_LSB = 0;
  parameter int ROW_LSB    = 6;
  parameter int BANK_LSB   = 21;
  parameter int RANK_LSB   = 24;

  // HOST OPERATIONS
  parameter logic [1:0] OP_WRITE        = 2'b00;
  parameter logic [1:0] OP_READ         = 2'b01;
  parameter logic [1:0] OP_CONFIG_WRITE = 2'b10;
  parameter logic [1:0] OP_CONFIG_READ  = 2'b11;

  // RESPONSE STATUS
  parameter logic [1:0] STATUS_CLEAN         = 2'b00;
  parameter logic [1:0] STATUS_CORRECTED     = 2'b01;
  parameter logic [1:0] STATUS_UNCORRECTABLE = 2'b10;
  parameter logic [1:0] STATUS_REJECTED      = 2'b11;

endpackage
