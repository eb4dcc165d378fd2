# Netlist steps in parts

# Take over the deck's netlist functions when the run is one part of a split run
# Each netlist step extracts the nets again, so the steps can run in separate
# processes. A worker evaluates its own steps and gives an empty layer for
# every other one, and the merging run reads the workers' layers in place of
# its own steps.
if $part_role
  $part_order = $part_order.to_s.split(',')
  $part_own = $part_steps.to_s.split(',')
  $part_next = 0
  unknown = $part_own - $part_order
  unknown.empty? || raise("part: unknown netlist steps #{unknown.join(', ')}")

  def evaluate_nets(*args)
    part_step(args[2].to_s[/\Aput\('(\w+)'/, 1]) { super }
  end

  def antenna_check(*args)
    part_step(nil) { super }
  end

  def part_step(name)
    index = $part_next
    step = $part_order[index]
    $part_next += 1

    # Stop where the deck's order of netlist steps differs from the expected one
    if step.nil? || (name ? name != step : !step.start_with?('Ant.'))
      raise("part: netlist step #{index + 1} is #{name || 'an antenna check'}, expected #{step || 'no more'}")
    end

    if $part_role == 'worker'
      return polygon_layer unless $part_own.include?(step)

      # Keep the layer of an own step
      puts "part: evaluating #{step}"
      layer = yield
      unless $part_layout
        $part_layout = RBA::Layout.new
        $part_layout.dbu = dbu
        $part_top = $part_layout.create_cell(source.cell_name)
        $part_layout.add_meta_info(RBA::LayoutMetaInfo.new('antenna_strict_steps', $part_own.join(','), nil, true))
      end
      $part_layout.insert($part_top.cell_index, $part_layout.layer(index + 1, 0), layer.data)

      # Write the layers after the last own step without compression, because compression changes the order
      # of the shapes and so the order of the report
      if step == $part_own.last
        options = RBA::SaveLayoutOptions.new
        options.format = 'OASIS'
        options.oasis_compression_level = 0
        $part_layout.write($part_file, options)
        puts "part: wrote #{$part_own.join(', ')} to #{$part_file}"
        exit(0)
      end
      return polygon_layer
    end

    return yield if $part_own.include?(step)

    # Wait for the workers, then take the threads that they have freed
    unless $part_source
      puts "part: waiting for #{$part_file}"
      until File.exist?($part_file)
        File.exist?("#{$part_file}.failed") && raise("part: the workers failed, see #{$part_file}.failed")
        sleep(1)
      end
      puts "part: reading #{$part_file}"
      threads($part_threads.to_i)
      $part_source = layout($part_file)
    end
    $part_source.input(index + 1, 0, enable_props)
  end
end
