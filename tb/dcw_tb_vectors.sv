// ============================================================================
// dcw_tb_vectors.sv : reader of the walk vector file
// ============================================================================
`timescale 1ns/1ps
module dcw_tb_vectors;

  import dcw_tb_pkg::*;

  logic [1:0]  state   [$];
  logic [45:0] pbase   [$];
  logic [63:0] word    [$];
  logic [15:0] index   [$];
  logic [1:0]  status  [$];
  logic [45:0] daddr   [$];

  // One vector a line: pointer state, physical base (bits 50:5), layout
  // word, index, expected status, expected address (bits 50:5), in hex.
  // Lines that open with // or # are comments.
  task automatic load(input string path, output int count);
    int    file;
    string line;
    int    line_number;
    logic [63:0] field [6];

    count = -1;
    state.delete();
    pbase.delete();
    word.delete();
    index.delete();
    status.delete();
    daddr.delete();

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("walk vectors: cannot open %s", path));
      return;
    end

    line_number = 0;
    while (!$feof(file)) begin
      int read;
      line = "";
      read = $fgets(line, file);
      line_number++;
      if (read == 0) begin
        continue;
      end
      while (line.len() > 0 && (line[0] == " " || line[0] == "\t")) begin
        line = line.substr(1, line.len() - 1);
      end
      if (line.len() == 0 || line[0] == "\n" || line[0] == "\r" || line[0] == "#" ||
          (line.len() > 1 && line[0] == "/" && line[1] == "/")) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h", field[0], field[1], field[2], field[3],
                  field[4], field[5]) != 6) begin
        fail($sformatf("walk vectors: line %0d of %s does not hold six hex words", line_number, path));
        continue;
      end
      if (field[0] > 64'd3 || field[4] > 64'd3 || field[3] > 64'hFFFF ||
          field[1][63:46] != '0 || field[5][63:46] != '0) begin
        fail($sformatf("walk vectors: line %0d of %s has a field out of range", line_number, path));
        continue;
      end
      state.push_back(field[0][1:0]);
      pbase.push_back(field[1][45:0]);
      word.push_back(field[2]);
      index.push_back(field[3][15:0]);
      status.push_back(field[4][1:0]);
      daddr.push_back(field[5][45:0]);
    end
    $fclose(file);
    count = state.size();
    if (count == 0) begin
      fail($sformatf("walk vectors: %s holds no vector", path));
    end
  endtask

endmodule
