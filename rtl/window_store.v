module window_store (
  input          clk,
  input          write_valid,
  input          write_list,
  input          write_bank,
  input  [5:0]   write_row,
  input  [359:0] write_data,
  input  [1:0]   read_valid,
  input  [11:0]  read_row,
  input  [1:0]   read_source,
  input  [1:0]   read_bank,
  output [359:0] row_data0,
  output [359:0] row_data1
);

  // macro outputs by list, bank and half: index 4 * list + 2 * bank + half
  wire [255:0] macro_data [0:7];

  genvar list;
  genvar bank;
  genvar half;
  generate
    for (list = 0; list < 2; list = list + 1) begin : gen_list
      for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank

        // the sequencer never lets a write meet a read of the same bank
        wire       write_here = write_valid & (write_list == list) & (write_bank == bank);
        wire       read_here = read_valid[list] & (read_bank[list] == bank);
        wire [5:0] address = write_here ? write_row : read_row[6*list +: 6];

        for (half = 0; half < 2; half = half + 1) begin : gen_half
          sram_64x256 u_sram (
            .clk   (clk),
            .ce    (write_here | read_here),
            .we    (write_here),
            .addr  (address),
            .wdata ({76'd0, write_data[180*half +: 180]}),
            .rdata (macro_data[4*list + 2*bank + half])
          );
        end

      end
    end
  endgenerate

  // read-data registers, one per list, and the list of each row stream after them
  reg [359:0] list_data0;
  reg [359:0] list_data1;

  always @(posedge clk) begin
    list_data0 <= read_bank[0] ? {macro_data[3][179:0], macro_data[2][179:0]} : {macro_data[1][179:0], macro_data[0][179:0]};
    list_data1 <= read_bank[1] ? {macro_data[7][179:0], macro_data[6][179:0]} : {macro_data[5][179:0], macro_data[4][179:0]};
  end

  assign row_data0 = read_source[0] ? list_data1 : list_data0;
  assign row_data1 = read_source[1] ? list_data1 : list_data0;

endmodule
